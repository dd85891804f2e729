=======
Closure
=======

1 Runs
======

This record takes the signed-off layout of commit e239c14 (called *before*
below, rebuilt from a clean checkout on 21 December 2026) to the layout of
commit a8f4829 (*after*), built from a clean checkout by ``make signoff``
on 21 December 2026 (run closure, 16:38 in the runs table). Between the two the RTL
gained the queue's read-during-write forwarding (``runs/README.rst``,
section 3), which adds 642 flops, and the flow changed as this record
describes. The trial layouts (t2 to t7, and grp1 and us30 for the tree trials of
section 3) were built in flow variants of their own from the working scripts
of their time and are not kept.

The pictures below show the after layout (macros and clock wires, and the
placement density), made by ``make final-picture``.

.. image:: release.png

.. image:: release_density.png

2 Macro clock taps
==================

Before, the tree stage chose each macro's tap on global routes and aimed
every macro 20 ps short, because global routes put the macro pins later
against the registers than extraction does. That constant left the PHY's
internal clock 14.9 ps from the register mean at SS against the 15 ps the
clock report allows. The error of global routes was found to run from
-28 to +17 ps from macro to macro in the trials, so no constant can serve.

Now the tree stage aims each macro ``MACRO_TAP_MARGIN`` (30 ps) early, and
the ECO stage brings it onto its aim on the extracted layout. Behind the
macro buffer it adds delay buffers while the macro is more than 10 ps early,
then tries every BUF size in the R and L flavours on the macro buffer and
the last delay buffer and keeps the size that lands nearest the aim. The
cells stand side by side, so the timer judges each try at once. A round
ends with routing and extraction, and a macro within 3 ps (PHY) or 5 ps
(register file) of its aim is left alone. The aims are the middle of each
window: the PHY's internal clock on the mean register arrival, and the
register files 55 ps ahead of it, between the 20 ps of lead that their hold
needs and the setup of their address and data inputs. The ECO's report
(``6_macro_taps.rpt``) gives each macro before and after each round.

.. code-block:: text

    on the routed tree: mean register arrival at SS 378.0 ps
      u_channel0.u_merge.g_buffer[1].u_sram.u_ram/wclk   lead   55  off its aim  -15.4 ps  BUFx4_ASAP7_75t_L, 0 delay cells
      u_channel1.u_merge.g_buffer[1].u_sram.u_ram/wclk   lead   55  off its aim  -22.3 ps  BUFx4_ASAP7_75t_L, 0 delay cells
      u_phy0/clk                                         lead   90  off its aim  -25.9 ps  BUFx4_ASAP7_75t_L, 0 delay cells
      u_phy1/clk                                         lead   90  off its aim  -29.7 ps  BUFx4_ASAP7_75t_L, 0 delay cells
    after round 0, 14 macros tuned: mean register arrival at SS 378.7 ps
      u_channel0.u_merge.g_buffer[1].u_sram.u_ram/wclk   lead   55  off its aim   -0.2 ps  BUFx6f_ASAP7_75t_L, 1 delay cells
      u_channel1.u_merge.g_buffer[1].u_sram.u_ram/wclk   lead   55  off its aim   -4.4 ps  BUFx6f_ASAP7_75t_L, 1 delay cells
      u_phy0/clk                                         lead   90  off its aim   -0.7 ps  BUFx4_ASAP7_75t_L, 1 delay cells
      u_phy1/clk                                         lead   90  off its aim   +0.5 ps  BUFx10_ASAP7_75t_R, 1 delay cells

The own clock report gives the figures below on the final layouts, without
derates.

=====================================================  =========  =========  =========  =========
Figure                                                 Before SS  After SS   Before FF  After FF
=====================================================  =========  =========  =========  =========
Mean register clock arrival (ps)                       369.7      378.7      209.1      212.5
Register skew, max - min (ps)                          29.6       38.0       26.7       22.6
PHY internal clock off the register mean (ps)          14.9       0.7        54.1       45.1
Register file lead over the mean, min to max (ps)      41.0-58.4  52.3-60.1  19.2-32.7  27.5-36.1
Worst hold slack, sign-off (ps)                        +26.3      +20.9      +7.9       +10.3
=====================================================  =========  =========  =========  =========

The PHY's offset at FF is reported and not held, because its internal
90 ps does not shrink with the tree. The FF hold check of sign-off judges
the macro paths there.


3 Worst setup paths and clock gates
===================================

The review of the before layout read the worst path
(``u_channel0.u_transcode.read_data_q`` to ``event_ue_q``) as a late branch
of the transcode read-data clock gate, 65 ps behind the capture clock. The
script ``scripts/path_clocks.tcl`` (``make path-clocks``) gives the clock
arrival at both ends of the worst paths without derates: late at the launch
register, early at the capture register. Its lines for the before layout
are below (layout tool's timer, which reads about 9 ps below sign-off).

.. code-block:: text

    slack    launch    capture   start / end (tap)
    19.0     364.5     342.2     u_channel1.u_merge.new_read_q[173] (gate u_channel1.u_merge.u_read_gate)
                                 u_channel1.u_merge.uncorrectable_fixed_q[2] (gate u_channel1.u_merge.u_fixed_gate)
    19.3     368.9     344.9     u_channel0.u_transcode.read_data_q[150] (gate u_channel0.u_transcode.u_read_gate)
                                 u_channel0.u_transcode.event_ue_q (leaf clkbuf_leaf_59_clk)
    24.5     369.0     344.4     u_channel0.u_merge.new_read_q[30] (gate u_channel0.u_merge.u_read_gate)
                                 u_channel0.u_merge.uncorrectable_fixed_q[0] (gate u_channel0.u_merge.u_fixed_gate)
    34.1     362.1     354.1     u_channel1.u_transcode.read_data_q[36] (gate u_channel1.u_transcode.u_read_gate)
                                 u_channel1.u_transcode.event_ce_q (leaf clkbuf_leaf_149_clk)

The cause is not a late gated branch. The read-data gate's registers arrive
at 369.2 ps on average, on the register mean of 369.7 ps, and every gate of
the top ten paths lies within 8 ps of the mean. The launch and capture
branches part at the tree's second level (158 ps), and below it the timer's
late and early arrivals drift apart by 2 to 3 ps at each stage, to 21 ps at
the launch register and 16 ps at the capture register, before any derate.
The 5% derates add about 37 ps on the unshared 210 ps, of which the common
part returns 5.9 ps. The capture register of the worst path also sits on a
leaf buffer of six flops (BUFx3) that lands 9 ps before the mean. The sum,
59.7 ps between the derated launch and capture clocks, is the figure that
the review read as a late branch.

Two changes to the tree were tried in trial layouts and dropped,
because they did not reach the cause: moving each gate's and leaf's tap to
the tree net that puts its registers on the mean (on global routes the
group means spread from -15 to +40 ps and the moves made it worse, -50 to
+96 ps), and a useful-skew allowance of 30 ps for the tree builder (no
change, since its skew limit of 30 ps is taken up by the reserve it keeps
for routing). The paths did gain from the other changes of this record:
the scan_en and shift-path buffers are gone from the channels' logic, and
the port buffers stand at their pins. The same script on the after layout:

.. code-block:: text

    slack    launch    capture   start / end (tap)
    38.8     381.7     350.1     u_channel1.u_transcode.read_data_q[62] (gate u_channel1.u_transcode.u_read_gate)
                                 u_channel1.u_transcode.corrected_q[47] (gate u_channel1.u_transcode.u_corrected_gate)
    40.3     382.8     361.9     u_channel1.u_transcode.read_data_q[195] (gate u_channel1.u_transcode.u_read_gate)
                                 u_channel1.u_transcode.event_ce_q (leaf clkbuf_leaf_62_clk)
    49.4     380.3     201.8     u_channel0.u_read_tracker.granted_q[12] (leaf clkbuf_leaf_120_clk)
                                 u_channel0.u_queue.u_forward_gate.u_icg/ENA (leaf clkbuf_leaf_2_clk)
    51.2     370.1     366.2     u_channel0.u_merge.new_read_q[173] (gate u_channel0.u_merge.u_read_gate)
                                 u_channel0.u_merge.uncorrectable_fixed_q[2] (gate u_channel0.u_merge.u_fixed_gate)

=========================================  ==========  ==========
Figure (sign-off)                          Before      After
=========================================  ==========  ==========
Worst setup slack, SS (ps)                 +28.0       +49.7
Worst hold slack, FF (ps)                  +7.9        +10.3
=========================================  ==========  ==========

The worst paths remain the SEC-DED decisions of the merge and the drain,
with the same clock structure. A larger gain would need the common clock
path of launch and capture to be longer, which the tree builder does not
offer, or the decision logic to be split, which the frozen RTL does not
allow. This stays open as a known margin. The run record Clock gate
copies takes it further.


4 Cell growth
=============

``make cell-classes`` counts the cells of every stage's database by class
with ``scripts/cell_classes.tcl`` and writes the table with
``scripts/cell_table.py``. Repair buffers are split by the net group they
drive and hold buffers by the path they sit on. The table below gives the
final counts before and after. The full tables of both layouts, with every
stage and the areas, were written by the same target.

============================================  =========  =========
Class (final layout)                             Before      After
============================================  =========  =========
Logic from synthesis                             30,962     32,122
Scan flops (SDFH)                                13,818     14,460
Clock gates (ICG)                                   196        198
Tie cells                                         1,168      1,224
Clock tree buffers and inverters                    722        911
Macro clock buffers and delay cells                  20         30
Scan port buffers                                    16         30
Design repair, north buses                        1,297      1,300
Design repair, other                                110        245
Setup repair, scan_en                             2,812        774
Setup repair, other                               1,780      2,115
Hold, scan shift                                  2,950        170
Hold, input ports                                 2,381      2,289
Hold, SRAM and PHY pins                             241         47
Hold, output ports                                   81          0
Hold, register to register                          745      1,840
Spare cells                                           0        504
Total with logic (no fill, taps or macros)       59,299     58,259
============================================  =========  =========

Three classes had one cause each.

* Setup repair on ``scan_en`` (2,812 cells). The flow left ``scan_en`` free
  and timed it at the functional clock from the 470 ps west budget, which no
  mode asks for: sign-off holds it at 0 in ``func`` and at 1 in ``shift``.
  The worst of these paths ended on a clock gate's SE pin, whose clock
  arrives about 180 ps before the registers'. The flow now holds
  ``scan_en`` at 0, and the tree and ECO hooks repair the shift paths' hold
  in the shift mode's constraints. The 774 cells left on ``scan_en``
  are its distribution to 14,658 SE pins, which design repair builds for
  the load.
* Hold buffers on scan shift paths (2,950 cells). The chains were stitched
  by location bands, and 4,518 of 13,802 links joined flops behind
  different clock gates, where the derates on both branches of the tree
  call for hold buffers; those links held 2,819 of the buffers, and links
  on one leaf held none. The chains now follow the clock gates, and
  170 cells are left.
* Design repair on the north buses (1,297 cells) is one port buffer on each
  north port, put in by the flow on purpose. The buffers now stand beside
  their pins (section 6 of the hand-off checks in the Integration Notes),
  and the count stays.

Hold buffers on the input ports (2,289 after, 2,381 before) have one cause
too: the north budget gives a minimum input delay of 0 ps against the mean
clock arrival, so each port path needs about 40 ps of data delay. The
budget is the interface's, so these stay. The reset was not buffered twice
(one port buffer and three hold buffers on ``rst_n``).

One class grew: hold buffers between registers, from 745 to 1,840. Most of
them sit between flops behind different clock gates, and the register skew
at SS rose from 29.6 to 38.0 ps with the new tree. No single cause was
established, and the class stays as it is. The 1,840 cells take about
0.6% of the standard-cell area. The run record Clock gate copies later
found the cause (the gates' own subtrees) and took the class to 578.

The power and timing of each stage, from the flow's reports (layout tool's
timer) and from sign-off, are below.

=====================  ==========  ==========  ==========  ==========
Figure                 Before      After       Before      After
                       setup (ps)  setup (ps)  hold (ps)   hold (ps)
=====================  ==========  ==========  ==========  ==========
Floorplan                   +14.1       +53.3       -20.6       -20.6
Placement                   -10.3       -83.9       -10.6        +3.0
Global route                 +2.6       +29.3       +10.2       +10.0
ECO, before repair          +19.0       +38.5        +0.2       +10.3
Final                       +19.0       +38.8       +10.6       +10.3
=====================  ==========  ==========  ==========  ==========

=====================================  ==========  ==========
Figure (sign-off)                      Before      After
=====================================  ==========  ==========
Power at the workload (mW)             214         215.1
Static drop, worst rail (%)            2.65        2.65
SLVT share of cells (%)                5.2         2.7
Cells with logic, final                59,299      58,259
=====================================  ==========  ==========


5 Spare cells
=============

``flow/spares.tcl`` runs before the placement stage legalises the cells. It
finds each channel's logic region by query (the box that holds the middle
90% of the cells named ``u_channelC.*``) and places 7 by 4 groups over it.
A group holds two NAND2x1, two NOR2x1, two INVx1, an AO22x1 (a multiplexer
with one of the inverters), a BUFx2 and an SDFHx1, with one TIELOx1 that
holds every input low. Outputs stay open. The gates and ties are
``dont_touch``; the flops are not, because a ``dont_touch`` flop stops the
tree builder, and their clock pins are tied, so no step of the flow moves
them onto the tree or into a chain. Of 57,622 logic cells of the trial
layout, the 504 spares are 0.9%.

How each check sees them is stated in ``flow/config.mk``: the structure
check of sign-off finds no fault in them, the equivalence proof drops them
as cells without a function (with the taps), the design checks let the
flops' tied clock pins through, and the own scan, clock and floorplan
checks leave out every instance named ``spare_*``. ``make handoff`` writes
``spare_cells.txt`` with each cell's group, master, location and
orientation, from the final layout.


6 Issue three cycles after the write
====================================

The protocol run now sends an unmasked issue exactly three cycles after its
write on both channels, against scheduler rule 3. It failed on the frozen
RTL in both simulators: the queue read the register files in the cycle the
write landed, and the model gave unknown data in four states and the old
burst in two. The Interface Specification (sections 7.1 and 8) now states
the outcome, the burst being written is sent, and the queue forwards it
(commit 54702de, recorded in ``runs/README.rst``). ``make bench-4state``
repeats every bench run in four states and fails on any unknown value at
an output. The DFI write data before the first issue after reset is stated
as unspecified, since the data registers have no reset.


7 Not done or unchecked
=======================

* The worst setup paths keep the clock structure described in section 3.
* Register-to-register hold buffers rose from 745 to 1,840 without a cause
  found (section 4).
* The trials t2 to t7 are not kept, and their figures are the layout tool's.
* The before figures of section 4's stage table come from the flow reports
  of the before build, whose tree-stage report is written before the tree
  hook's repair and so gives no useful figure there.
