# The top's sign-off window starts at the half load's window
# file: signoff/stub_finder.toml
# expect: signoff/stub_finder.toml: [power] from_ns is power_half_from_ns, the record's sustained window has power_sustained_from_ns
s/^power_from = "power_sustained_from_ns"/power_from = "power_half_from_ns"/
