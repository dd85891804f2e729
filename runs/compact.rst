==========================================
Release 2.1, the compact derivative
==========================================

1 Floorplan
===========

Release 2.1 lays the release 2.0 netlist out in a 4:3 outline beside the
5:3 outline of release 2.0, at the same 833 ps clock, with the same RTL,
synthesis, constraints, pins, modes, bench and spare groups. One set of
scripts builds both layouts: each takes its outline and its floorplan bars
from its settings (``flow/config.mk`` for release 2.0,
``flow/config_compact.mk`` for the derivative), and ``make LAYOUT=compact``
builds the derivative in ``build/compact`` from the release 2.0 synthesis.

The core is sized for 64% starting utilization by the project's measure,
(8,378.7 + 8,182.5) / 0.64 = 25,877 um2 from the release 2.0 synthesis
(cells with scan twins, and macros at their Liberty areas). The height and
the 1.08 um core margins of release 2.0 stay, so the core is 3,493 sites
by 508 rows, 188.622 x 137.160 um (aspect ratio 1.375), and the die
190.782 x 139.320 um (26,579.7 um2). The floorplan follows the data flow
of the Design Plan, section 7.1, whose stack depends on the height alone:
the PHY macros with their 4 um halo on the south edge, each centred in its
half, the queue row at 43.2 um and the merge-buffer row at 79.9 um above
the die's south edge with their pin channels, and the logic between them
and the north pins. Every macro keeps its orientation and is centred in its
half, so the columns beside the macros narrow by about 10 um each (Design
Plan, section 7.3). The north pins keep their order and layers over the
shorter edge, the ``phyC_*`` pins stay below their macro pins, and the
west pins keep their places. The power grid and the clock leads are those
of release 2.0.

The floorplan check takes its bars from the layout's settings: core aspect
ratio 1.28 to 1.38, starting utilization 63 to 65%, die at most
26,700 um2. On the compact placement it read an aspect ratio of 1.375, a
starting utilization of 64.01%, a die of 26,579.7 um2 and a placed
utilization of 66.5%, with every pin, keep-out, channel and chain rule
holding. Its self-test fails the placed layout of each outline under the
other's bars, and the design figures' self-test fails each under a
20,000 um2 die bar.


2 Trials
========

2.1 Placement and global route
------------------------------

Each trial ran the whole flow, trial A on 8 layout threads and trials B and
C on 4 in flow variants of their own (B rebuilt on 8 gave the same final
DEF), and was judged at placement and global route against release 2.0,
which was rebuilt from the same flow (commit d010282) with its released DEF. The
layout tool's figures with the flow SDC are listed below. The placement
slack is timed with ideal clocks before the tree, and the north input paths
set it in both outlines.

==============================  ===========  ===========  ===========  ===========
Figure                          2.0          A, first     B, span 120  C, copies 32
==============================  ===========  ===========  ===========  ===========
Placement WNS (ps)              -198.4       -168.8       -168.8       -168.8
Placed cells                    56,326       56,666       56,666       56,666
Placed cell area (um2)          8,748.7      8,781.7      8,781.7      8,781.7
Placement target density        0.60         0.63         0.63         0.63
Clock buffers                   1,097        1,323        1,164        1,262
Mean register arrival SS (ps)   351.3        331.0        324.9        353.8
Global route WNS (ps)           +23.5        +24.2        +22.1        +22.9
Global route hold (ps)          +10.5        +10.9        +11.1        +11.7
Global route wire (um)          695,571      689,329      688,926      688,682
Overflow (tracks)               50           74           66           62
Hold cells, tree and route      2,614        1,871        2,258        2,322
Finish setup, extracted (ps)    +25.9        +17.5        +17.3        +23.0
Workload power, Liberty (mW)    --           59.40        58.70        59.20
==============================  ===========  ===========  ===========  ===========

The placer raised release 2.0's target density of 60% to a uniform 63%,
the lowest that the free area of the compact outline allows, and the
settings now give 63% (the same placement, byte for byte). The global
placement ended at the same overflow (0.099) and a shorter wire (HPWL
475,183 against 478,913 um). Global routing left 50 tracks over capacity in
release 2.0 and 66 in trial B, all on the horizontal layers: 23 beside the
queue row, 14 over the merge-buffer row and 29 in the north band, where
the byte-interleaved buses of each channel cross to the other half. The
detailed router cleared all of them in every trial, with no marker left.
The congestion estimate of section 3.5 shows the north band as the busiest
area of both outlines.

The workload power row is ``make power-periods`` at 833 ps, Liberty's
power with sign-off's workload activity of trial A on each final layout in
the layout tool. On trial A it read 0.31 mW above sign-off's figure for
the standard cells.

2.2 Trial A, the first layout
-----------------------------

Trial A (flow of commit d010282) met timing with +25.5 ps of setup and
+10.6 ps of hold at sign-off, an IR drop of 1.71% on VDD and 2.01% on VSS,
and every locked limit, but missed the standard-cell power goal:

.. code-block:: text

   FAIL  goals        9 of 10 items passed, 0 s
           fail cell_power_mw: 20.223 (at most 20)
   figures: ... die_area_um2=26580 cell_area_um2=9309.1 wire_length_um=5.6183e+05
   power_mw=147.02 period_ns=0.833 setup_slack_ns=0.025455 hold_slack_ns=0.010577

Cause. Against release 2.0 (19.16 mW), 0.98 of the 1.06 mW came from the
clock tree:
its buffers drew 5.55 mW against 4.57 mW in sign-off's per-instance power,
with 1,323 buffers against 1,097, while the clock gates, flops and hold
cells drew the same or less. The gated branches had the same buffers in
both outlines. The difference lay in the tree above the 812 clock gates
and their copies: the tree builder's own cluster span split them over 228
leaf nets with about 3.6 gates each, mostly driven by ``BUFx12f``, where
release 2.0 had 77 nets with about 10.5 gates each.

2.3 Trial B, a wider cluster span
---------------------------------

The tree stage was run alone on trial A's placement with other cluster
bounds, each judged by the clock group of the layout tool's power report
on placement wires (9.11 mW for release 2.0, 9.95 mW for trial A):

==================================  =============  =========  ===============  ============
Tree arguments besides the skew     Clock buffers  Gate nets  Latency SS (ps)  Clock (mW)
==================================  =============  =========  ===============  ============
none (trial A)                      1,323          228        323.6-341.0      9.95
span 60 um                          1,213          --         340.9-354.8      9.72
span 90, 120, 200 or 300 um         1,164          121        314.9-337.0      9.45
cluster size 30                     1,074          --         412.6-439.4      9.05
span 120 um and cluster size 24     1,120          --         400.1-429.7      9.18
release 2.0 with span 120 um        1,147          --         333.8-349.7      9.37
==================================  =============  =========  ===============  ============

A cluster size of 30 saved the most but made the tree 90 ps longer, with
more variation on every clock path, so it was not used. A span of 120 um
gave the same tree as any span from 90 um up, and release 2.0's own span
stays, because its tree is better than with 120 um. Trial B takes the 120 um
span for the compact layout only (``tools/tools.mk``, commit 6778888). Its
layout-tool power fell by 0.70 mW, and its final layout is the release 2.1
layout (section 3).

Trial C kept the tree's own span and copied each clock gate for every 32
registers instead of 24 (``GATE_CLONE_FANOUT``). It saved 0.20 mW, and it
changes the register grouping that the Design Plan, section 6, derives, so
it was not kept.


3 Final layout
==============

3.1 Sign-off
------------

The final layout is trial B, built by the flow of commit 6778888 on 8
layout threads, synthesis to GDS in about 2 minutes. The next commit,
which sets the compact placement density to the 63% that the placer had
taken, gave the same final DEF (sha256 2593310c...) when rebuilt.
``make LAYOUT=compact signoff SIGNOFF_ARGS=--record`` on that build on 23 December 2026 gave SIGNOFF
PASS and wrote the rows of ``wdp-compact`` in ``runs/signoff.csv``, and
every own check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  routing      6 of 6 items passed, 508 s
   PASS  power        3 of 3 items passed, 688 s
   PASS  rtl          7 of 7 items passed, 704 s
   PASS  ir           2 of 2 items passed, 763 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  sdc          20 of 20 items passed, 1225 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=26580 cell_area_um2=9311.7 wire_length_um=5.6184e+05
   power_mw=146.37 period_ns=0.833 setup_slack_ns=0.024899 hold_slack_ns=0.011133
   cell_power_mw=19.572
   SIGNOFF PASS wdp-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ...
   own checks: all passed

The run took 20 minutes 45 seconds. While it ran, a picture target
rebuilt the synthesis and both layouts in the same build folder, because a
make file had been edited after the synthesis. The rebuild gave the same
synthesis netlist (sha256 3d9dda06...) and the same final DEFs (9fd9dab0...
and 2593310c...), so the run read files of the same content. The release
run (run record Releases, section 4) repeats it from a clean checkout, with
the same final DEF and the same 15 hand-off views.

The figures against release 2.0 (run record Release 2.0, section 3) are
given below. Every figure that involves a register file rests on its
typical-only view and is an estimate.

=================================  =============  =============
Figure                             Release 2.0    Release 2.1
=================================  =============  =============
Die area (um2)                     32,131.9       26,579.7
Core area (um2)                    31,337.5       25,871.4
Starting utilization               52.85%         64.01%
Placement target density           0.60           0.63
Placed utilization (own check)     54.9%          66.5%
Global route overflow (tracks)     50             66
Signal wire (um)                   568,868        561,840
Vias                               594,632        605,117
Setup slack, SS (ps)               +25.7          +24.9
Hold slack, SS / TT / FF (ps)      +21.4 / +17.4  +31.0 / +18.7
                                   / +9.8         / +11.1
``power_mw``                       145.98         146.37
``power_mw - macro_power_mw``      19.16          19.57
Clock power (mW)                   5.69           5.96
``ir_drop_pct``, VDD / VSS         2.11 / 2.13    1.71 / 2.01
``cell_area_um2``                  9,321.2        9,311.7
Placed cells                       60,762         60,831
SLVT share of cells (own check)    2.3%           2.7%
Mean register arrival, SS (ps)     347.3          320.8
=================================  =============  =============

3.2 Cell area
-------------

The cell area by class (``make cell-classes``, final databases, um2) is
given below. The compact layout spends 96.7 um2 more on setup repair, of
which 125.1 um2 is logic that repair rebuilt, and 75.1 um2 less on the
logic from synthesis, which repair resized, so the total is 9.5 um2
smaller.

===================================  ===========  ===========
Class                                Release 2.0  Release 2.1
===================================  ===========  ===========
Logic from synthesis                 2,947.5      2,872.4
Scan flops                           5,281.1      5,280.5
Clock gates                          224.1        224.1
Clock tree and macro clock buffers   176.1        186.5
Setup repair                         310.8        407.5
Design repair and port buffers       111.4        103.3
Hold cells                           209.9        177.2
Tie cells                            3.9          3.9
Spare cells                          56.3         56.3
Total                                9,321.2      9,311.7
===================================  ===========  ===========

3.3 Hold repair
---------------

Each hold repair now counts the cells that it adds, in each mode, and its
stage times the functional setup of the ends that they drive before the
stage's database is written (``4_hold_cells.rpt``, ``5_hold_cells.rpt``
and ``6_hold_cells.rpt``). The counts of both final layouts are given
below, with the worst functional setup slack of those ends on the layout
tool's estimates at the end of the stage.

===============================  =====  =============  =============  ============  ============
Repair                           Mode   2.0 cells      2.1 cells      2.0 worst     2.1 worst
===============================  =====  =============  =============  ============  ============
Tree stage, setup and hold       func   1,266          1,150          +16.0 ps      +21.1 ps
Tree stage, hold                 shift  0              0              --            --
Global route, setup and hold     func   1,348          1,108          +24.4 ps      +21.8 ps
Finish, hold                     func   0              0              --            --
Finish, hold                     shift  0              0              --            --
===============================  =====  =============  =============  ============  ============

No repair in the shift mode added a cell in either layout, and no end that
a hold cell drives is below the 10 ps setup margin.

3.4 Path classes
----------------

``make class-paths`` reports the worst setup path of each class on the
final layout with the layout tool's timer (SS, extracted, derated), and
``make class-paths-grt`` the same on the global routes. The slacks of both
layouts are given below.

===================================  =============  =============  =============  =============
Class                                2.0, routes    2.1, routes    2.0, final     2.1, final
===================================  =============  =============  =============  =============
Merge SEC-DED decisions                      +26.7          +18.0          +30.4          +31.6
Merge correction                             +25.6          +24.3          +35.3          +21.4
Merge byte select and re-encode              +17.9          +20.6          +27.5          +27.3
Ingress correction                           +47.5          +31.9          +47.9          +45.2
Queue registers                              +30.2          +23.3          +39.1          +30.0
Queue clock-gate enables                     +25.1          +27.3          +34.3          +33.9
Read tracker                                 +22.8          +23.3          +23.9          +26.2
Read tracker clock-gate enables              +25.7          +15.3          +27.9          +18.1
Transcode                                    +20.4          +20.0          +37.0          +32.4
Read return                                  +26.3          +19.1          +40.7          +37.2
Register port counters                       +32.2          +19.6          +36.5          +25.5
PHY DFI write inputs                        +292.4         +304.4         +344.6         +348.7
PHY read data to registers                  +272.0         +324.5         +281.9         +269.9
Register file inputs                         +46.1          +77.0          +89.9          +92.3
Register file read data                     +343.6         +305.2         +324.1         +292.7
North inputs                                 +22.8          +15.3          +23.9          +18.1
North outputs                                +46.7          +42.6          +40.2          +46.4
West inputs                                  +29.4          +25.6          +37.9          +32.8
West outputs                                 +19.4          +18.2          +40.1          +37.3
===================================  =============  =============  =============  =============

The worst ends of the compact layout are the read tracker's group-gate
enables from ``ch0_rdcmd_valid`` (+18.1 ps, 7 cells), a north input path
that the release 2.0 layout closed at +23.9 ps. The merge decisions keep
+31.6 ps and the register port counters +25.5 ps. The register file
inputs keep +92.3 ps and the DFI write inputs +348.7 ps.

3.5 Pictures
------------

The picture shows both final layouts at the same scale (``make
layout-pair``): release 2.0 on the left and release 2.1 on the right, each
with its register files, PHY macros and clock wires, over the placement
density and the congestion estimated from the cells' pins. Each heat map
is scaled to its own layout.

.. image:: compact.png
   :alt: Release 2.0 and 2.1 layouts, placement density and estimated congestion

3.6 Global route overflow
-------------------------

The router's own overflow is drawn below by GCell (``make grt-overflow``
and ``make LAYOUT=compact grt-overflow``), beside the estimate of section
3.5. Each target repeats the first global route of the layout's
global-route stage on its tree-stage database, with the stage's hook and
settings, in a folder beside the results, and draws the router's
congestion report and GCell usage over the die with the macros outlined.
The pictures and figures come from the build of the sources of commit
6ba21a4 in the build folder of the release run (``/var/cache/wdp_b21``),
whose results the repeat left as they were, and this replaces the first
item of section 4.

The repeat gave the stage logs' figures exactly, 50 tracks over capacity
in release 2.0 and 66 in release 2.1, with congestion reports equal byte
for byte to the stages' own. The overflow by layer is given below, from
the layout tool's GCell usage. Every track is on a horizontal layer.

=======================  ===========  ===========
Layer                    Release 2.0  Release 2.1
=======================  ===========  ===========
M2 (tracks)              3            7
M4 (tracks)              0            16
M6 (tracks)              47           43
Total (tracks)           50           66
GCells over capacity     49           61
=======================  ===========  ===========

In release 2.0, 40 of the 50 tracks lie in channel 0's half, 31 of them
along the east edges of its easternmost register files (x = 80 to 86 um),
and the other 10 over channel 1's queue row near x = 160 um. In release
2.1 the 29 tracks of the north band lie between x = 117 and 129 um. They
hold every M2 and M4 track and the five worst GCells, with 2 tracks each.
The summary of the compact layout reads:

.. code-block:: text

   router      66 tracks over capacity
   stage log   66 tracks
   grid        334 x 244 GCells of 0.57 x 0.57 um
         x0      y0      x1      y1  direction    capacity  usage  over  layers
     119.70  132.81  120.27  133.38  horizontal         13     15     2  M4 1, M6 1
     119.70  137.37  120.27  137.94  horizontal         18     20     2  M4 1, M6 1
     122.55  137.37  123.12  137.94  horizontal         19     21     2  M2 1, M4 1
     124.83  137.37  125.40  137.94  horizontal         19     21     2  M2 1, M4 1
     119.70  137.94  120.27  138.51  horizontal         21     23     2  M4 2

The pictures show release 2.0 and release 2.1 at the same scale, copied
from ``build/flow/grt_overflow.png`` and
``build/compact/flow/grt_overflow.png``. A GCell is 0.57 um wide, 1.4
pixels at this scale, and each overflowing one is drawn 4 pixels wide.
They show the first route only. The stage's later incremental routes,
after its repairs, left 20 and 24 tracks, which the detailed router
cleared (section 2.1).

.. image:: compact_overflow_2.0.png
   :alt: Release 2.0, GCells over capacity in the first global route

.. image:: compact_overflow_2.1.png
   :alt: Release 2.1, GCells over capacity in the first global route


4 Not done and open
===================

- The congestion picture is the estimate from the placed pins. The global
  router's own map could not be drawn, because the picture tool reads the
  layout from its DEF, which holds no global routes. The overflow is given
  by area in section 2.1.
- The macro views are typical only, so every path that touches a register
  file, and the register files' power, are estimates.
- Activity comes from a run without cell delays, so glitch power is left
  out.
- The standard-cell power goal is met with 0.43 mW to spare, on a
  layout whose tree argument was chosen on the layout tool's power report.
- The RTL check leaves 1,323 of 47,543 compare points to random cycles, with the
  cause given in the run record Release 2.0, section 3.4.
