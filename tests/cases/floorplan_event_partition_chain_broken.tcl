# The first flop of chain 0 cut off from scan_in[0]
# expect: scan chain 0 forks or breaks after its input

set net [[[ord::get_db_block] findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
  }
}
