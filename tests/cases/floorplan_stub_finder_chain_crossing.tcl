# Chains 0 and 8 swapped behind their first top flops, so chain 0 runs on into the link domain
# expect: scan chain 0 of clk_core takes
# expect: on clk_link

set block [ord::get_db_block]
proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [first_scan_input [[$inst getFirstOutput] getNet]]
    }
  }
  error "no scan input behind [$net getName]"
}
set core_net [[[$block findInst u_partition0] findITerm {scan_out[0]}] getNet]
set link_net [[$block findBTerm {scan_in[8]}] getNet]
set core_input [first_scan_input $core_net]
set link_input [first_scan_input $link_net]
$core_input disconnect
$link_input disconnect
$core_input connect $link_net
$link_input connect $core_net
