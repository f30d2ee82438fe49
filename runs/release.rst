Clean sign-off and release runs
===============================

Each run below starts from a clean clone of the repository at one commit, with ``build`` a link to an empty
folder, and runs::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 LAYOUT_THREADS=4
    make handoff

``make signoff`` synthesizes both levels, takes them to GDS, writes the partition's views one corner a session,
runs ``signoff run --release`` on ``event_partition`` and then on ``stub_finder``, and then the own checks of
``make signoff-checks``. Thread counts are pinned as above, and the layout repeats exactly at them: the top GDS of
the clean run at 882b84c has the same SHA-256 (``32fa72ba658c``) as the one built in the working tree.

Whole run of the rebuilt top
----------------------------

After the merge queue change the top was rebuilt from synthesis in the working tree and run whole with
``--record`` (commit 943caa2 holds the layout it read, 882b84c the figures it wrote). Every check passed but
``levels``, which failed because the partition's last report predated the top's RTL change; the clean runs below
ran the partition first and passed it. Its figures are those of the table below.

First clean run, commit 882b84c
-------------------------------

The run took 25 min 55 s of wall time, and ``make handoff`` another 24 s. Both release runs passed, and so did
the six own checks that ``make signoff`` held at that commit::

    SIGNOFF PASS event_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS stub_finder: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff-checks: all 6 passed

The clone stood in a folder with no locked limits beside it, so ``lock`` had nothing to compare there. The
strict antenna check was not yet part of ``make signoff``. It ran on the same top GDS from the working tree of
commit f6b8def and found no marker in 679 s (``doc/signoff.rst``). The failing cases of the six checks
(``make test-checks``) ran in the same build, and ``test-antenna`` on the same top in the working tree of f6b8def,
and each failed as it must.

Against the last whole runs of each level (be99a94 for the partition, 5125a3c for the top):

=================================== ================== ================== ================== ==================
Figure                              partition, before  partition, now     top, before        top, now
=================================== ================== ================== ================== ==================
setup slack, slow (ns)              1.322              1.322              2.312              2.953
hold slack, fast (ns)               0.118              0.118              0.092              0.089
cells at synthesis                  14,722             14,722             9,488              7,512
cell area (um2)                     275,903            275,903            323,546            260,747
wire length (m)                     0.913              0.913              1.572              1.409
power, workload (mW)                8.69               8.69               53.5               51.7
static IR drop                      0.038%             0.038%             0.039%             0.039%
latency (cycles)                    38 at the ports    34 at the FIFOs    38 at the ports    34 at the FIFOs
coverage, lines and branches        100%, 99%          100%, 99%          99.7%, 98.7%       99.7%, 98.3%
mutants caught, all and control     93.3%, 85%         93.3%, 85%         90%, 95%           93.3%, 95%
flat timing, worst setup and hold   1.153, 0.075 ns    1.105, 0.086 ns
=================================== ================== ================== ================== ==================

What changed in between:

* The top's merge queues went from six entries to one, with an assertion at that bound, which removed 696
  flip-flops and their multiplexers from the top. The partition's RTL and netlist are unchanged.
* ``latency_check`` measures the latency at the FIFO writes (34 edges). The port bound is now
  ``bench_port_latency_cycles`` (38), and the top's goal ``bench_latency_cycles`` reads the direct figure.
* The top draws every partition strap as a TopMetal1 strap and supply pin of its own.
* The locked limits gained the die area goals of both levels, and all goals passed (two at the partition, four at
  the top).
* ``make signoff`` gained the cell audit of the final netlists and DEFs, the four-state check on the routed
  netlists and, after this run, the strict antenna check.

The partition's figures did not move, because its netlist and layout are the same.

Release run, commit 508005b
---------------------------

The release commit is 508005b. The clean clone stood beside the locked limits, so ``lock`` was
compared too. ``make signoff`` took 40 min 59 s of wall time (4.2 GB at most in one process), of which the strict
antenna check took 853 s, and ``make handoff`` 25 s::

    SIGNOFF PASS event_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stub_finder: 31 passed; not applicable: frozen, rebuilt, faults
    PASS antenna: no marker
    signoff-checks: all 7 passed

Every figure of both reports equals that of the clean run at 882b84c, the simulation times aside, and both GDS
files are the same (top ``32fa72ba658c``, partition ``11fde8e45e77``), so the table above holds for the release.
Excerpts of both reports and of the own checks are in ``signoff/reports/release_1_0/``. ``make handoff`` wrote the 24 view files
of both levels with the manifest, which names commit 508005b with a clean tree and both release verdicts, and found
every input of both runs unchanged.

``make test-checks`` then ran in the same build (13 min 17 s) and each of the seven checks failed on its bad input
as it must, ``test-antenna`` on a top with the diodes at partition 2's outputs removed (ratio 205.4 against 200).

Antenna margin on the release top
---------------------------------

The strict antenna deck writes ratios only with its markers. To see the margin, the same strict deck ran once on the
release top GDS with its limits lowered to 40 for the cumulative metal ratio and 4 for the via ratio (719 s). It
marked 1,192 nets, and ``scripts/strict_antenna.py report`` read the worst ratios:

======================== ======== ======== ==============================================================
Rule                     Markers  Nets     Worst ratio
======================== ======== ======== ==============================================================
Ant.b_Metal1             24       3        47.4
Ant.b_Metal2             559      250      196.4
Ant.b_Metal3             1,829    781      199.1
Ant.b_Metal4 and above   2,779    1,192    199.8 (``net1733``, the input of ``rebuffer1737`` in the top)
======================== ======== ======== ==============================================================

No via ratio reached 4, against the limit of 20. The worst net inside a partition is 197.5. Every net stays under
200, but with little margin, since the router's antenna repair stops just under the limit. The probe deck is not
part of the project.

Extra DRC rule groups on the top
--------------------------------

The release runs hold the top to the kit's main rules, as the command does for a release of over 10,000 cells. The
extra rule groups ran once on the final top GDS (``32fa72ba658c``, the same file as in the clean run) with a
configuration that differs from ``signoff/stub_finder.toml`` only in ``extra_rules = true``, its file paths and a
patience of 8, as ``signoff run --only drc -j 4``. It took 2,868 s, and its six extra groups ran from 13 to 47
minutes each::

    PASS  drc          3 of 3 items passed, 2868 s
            note: black boxes, not checked inside: event_partition (passed in build/signoff/event_partition/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads "ran 862 KLayout rules", with no marker. The partition's own runs include the extra rules.
