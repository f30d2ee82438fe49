Partition: routing layer adjustments
====================================

After the end columns were freed, a few gcell edges still overflowed the adjusted capacity, by one track each, and
which ones depended on the netlist and the placement. Two kinds came back in every run: Metal2 edges just below the
macros' pin edges, where every net of a channel drops onto a Metal2 pin and the SRAMs' tied-off inputs bring a tie
cell each, and Metal3 edges in the east part of the odd channel, which runs at about 95% of what detailed routing can
fill::

    [INFO GRT-9011] Tightest area (691.2, 936.0) (720.0, 964.8) um: 94% of what detailed routing can fill

We judged each setting at global route on the same placement, and ran the chosen one through detailed routing, which
was clean in every run that reached it. The settings therefore only move the margin that global routing keeps back.
We settled on Metal2 0.5 and Metal3 0.25, less than the usual 0.65 and 0.5, because each earlier choice (0.65 and
0.4, then 0.5 and 0.4) overflowed again after a change of the placement or the netlist. Detailed routing takes under
ten seconds here, so the denser lower layers cost nothing.

=========================  ==============  ==============  ==============
Metal2 / Metal3 kept back  14,588 cells    port buffers    14,722 cells
=========================  ==============  ==============  ==============
0.65 / 0.5                 2               not run         not run
0.65 / 0.4                 0               1               not run
0.6 / 0.4                  not run         0               not run
0.55 / 0.4                 not run         2               not run
0.5 / 0.4                  not run         0               2
0.5 / 0.3                  not run         not run         0
0.5 / 0.25                 not run         not run         0
=========================  ==============  ==============  ==============

The figures are overflowing gcell edges, all with the end columns free. The middle column is the placement after
port buffers were added (``partition_port_buffers.rst``). The odd channel stays the partition's tightest spot. If a
later netlist overflows there again, a taller channel (68 um now) is the real cure, and it would change the outline.
