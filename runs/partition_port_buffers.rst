Partition: port buffers
=======================

The first timing check of the routed partition passed setup, hold and the clock checks, but the electrical check
failed: 17 inputs reached logic with no buffer between the port and the first gate::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 17 ports meet logic with no buffer or pad between: cluster_data[0],
            cluster_data[12], cluster_data[13], cluster_data[14], cluster_data[1] and 12 more

Placement buffered only the ports whose nets broke a design rule. The placement stage now runs ``buffer_ports`` on
all inputs and outputs ahead of the design rule repair. The functional constraints hold ``scan_en`` and
``test_mode`` at 0, which would leave those two unbuffered too, so both cases are lifted while the ports are buffered
and the rules repaired, and again during the repairs after the tree and in the ECO, so that the scan shift paths get
hold repair.

=================================  ==========  ==========
Sign-off figures, partition        before      after
=================================  ==========  ==========
electrical                         FAIL        PASS
setup slack, slow (ns)             1.073       1.014
hold slack, fast (ns)              0.067       0.098
global route overflow (edges)      0           0
=================================  ==========  ==========

The placed setup estimate fell to -2.72 ns on one path from a macro's read data after the change, and the repairs
after the tree recovered it (+0.91 ns there). Only the sign-off groups placement, macros, grid, routing, antenna,
slack, clocks and electrical were run.
