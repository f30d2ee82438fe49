# The idle window's middle no longer printed by the workload test
# file: tb/stub_finder_tb.sv
# expect: window idle: FIGURE power_idle_middle_ns is not printed
/"FIGURE power_idle_middle_ns /d
