# The valid flop of stub port 0 in the top's routed netlist has its reset pin tied high, so it starts unknown
# file: build/stub_finder/6_final.v
# expect: XCHECK stub0_valid is unknown
# expect: XCHECK FAIL
/^ sg13g2_sdfrbpq_[0-9] \\u_port0\.stub_valid\$_DFFE_PP0P_ /,/;$/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
