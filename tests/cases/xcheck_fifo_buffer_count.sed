# The read buffer count of the stub FIFOs loses its reset, so it starts unknown and never settles
# file: rtl/stub_fifo.sv
# expect: XCHECK stub0_valid is unknown
# expect: XCHECK stub1_valid is unknown
# expect: XCHECK FAIL
/buffered <= '0;/d
