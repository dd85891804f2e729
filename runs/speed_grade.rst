=========================================
Release 2.0, the LPDDR5X-9600 speed grade
=========================================

1 Baseline
==========

Release 2.0 closes the release 1.3 function, pins, outline and bench at
the LPDDR5X-9600 clock of 1.2 GHz (833 ps), with the same uncertainty,
derates and port budgets. The port budgets are absolute, so the block's
share of a north port path falls from 562 to 458 ps and of a west port path
from 467 to 363 ps. Every other budget is derived again in the Design Plan,
section 9.

1.1 Release 1.3 layout at 833 ps
--------------------------------

The sign-off timing of the release 1.3 layout (``timing/func/SS/sta.tsv``
of the recorded run of commit 5b56307, 937 ps) has 31,482 setup endpoints.
An 833 ps clock takes 104 ps from each of them, which leaves the 285
endpoints below +104 ps negative. They are listed below by unit.

=====================  =========  =======================
Unit                   Endpoints  Worst slack at 937 ps
=====================  =========  =======================
Register port          83         +70.1 ps
Merge                  74         +46.1 ps
Transcode              61         +55.6 ps
Queue                  37         +56.5 ps
Read tracker           25         +59.0 ps
Read return            5          +73.9 ps
=====================  =========  =======================

No port path is among them. The worst is the merge's SEC-DED decision
(``uncorrectable_fixed_q``), 810 ps of data path through 15 cells of the
smallest sizes, which repair had left alone at 937 ps.

1.2 The unchanged flow at 833 ps
--------------------------------

Commit cddb956 set the clock of the functional SDC, which sign-off and
the layout flow both read, to 833 ps, and the RTL of release 1.3 went
through the unchanged flow on 8 layout threads (synthesis to GDS in 2
minutes 22 seconds). Synthesis mapped for the shorter clock: 52,201 cells
(50,802 in release 1.3) with an SLVT share of 7.5%. Repair closed every
register path. The layout tool's own reports gave the following.

===================  ==========  =========  ===========
Stage                WNS (ps)    Hold (ps)  Area (um2)
===================  ==========  =========  ===========
Global placement     -148.2      +3.8       8,841
Detailed placement   -198.4      +4.1       8,916
Global route         +23.5       +10.5      9,504
Finish, extracted    -110.9      +11.1      9,492
===================  ==========  =========  ===========

Sign-off's slack check (``--only timing``) on that layout found one setup
endpoint of 31,482 below 0, and only two below +30 ps:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 130 s
           fail setup/func/SS: -0.10608 ns (at least 0), ch1_wr_data[38] to
           u_channel1.u_ingress.port_data_q[38]$_DFF_P_/D; 1 of 31482 endpoints
           miss, by 0.1061 ns in all
   FAIL  electrical   11 of 13 items passed, 129 s
           fail slew/func/SS: 2 pins over; worst hold14041/A 0.4054 ns (at most
           0.32), rebuffer8950/Y 0.4028 ns (at most 0.32)

By class, the one violation is a north input port path in the ingress
(path group ``clk``): five cells (three buffers and two hold cells) from
the pin to the port register, no clock reconvergence (the launch is the
port), the port register clocked 53 ps ahead of the mean register arrival
that the budget counts from (layout tool's report), and a delay cell
(``HB2xp67``) driving an 18 fF wire in 231 ps. The merge's
decisions ended at +41.0 ps, the register port at +34.8 ps and the
transcode at +46.7 ps.


2 Closure
=========

2.1 Hold repair on the routed layout
------------------------------------

Cause. The failing path's buffer was ``BUFx3`` after routing and became a
delay cell in the finish stage: the hold repair on the extracted layout
resizes cells to add delay, and in the shift mode, whose clock is 10 ns,
it sees no functional setup at all. The wire of that net had just been
removed by the previous repair, so the functional run saw no load either.

First fix. Every cell already placed is held (``dont_touch``) during both
hold repairs of the finish stage, which may then only add delay cells. The
port path came back, but a scan input path (``scan_in[13]`` to
``u_channel0.u_read_return.rd_data_q[14]``, 363 ps inside the block) now
missed setup by 1.4 ps at sign-off. The repair had found no hold violation
in the functional mode and still added 49 delay cells: the layout tool
pads ends that meet hold by less than its own allowance for coupling and
variation, and three of them went on that chain head, where sign-off then
read +57 ps of hold at FF.

Second fix. The finish stage's hold repairs pad only ends that miss the
4 ps margin (commit cddb956; commits 1d85a04 and 1907b89 moved that option
of the layout tool into the tool include, with the same final layout). They then found no hold violation in either
mode and added no cell, and sign-off's slack check read setup +25.7 ps
and hold +9.8 ps, with 0 of 31,482 setup ends below +20 ps.

2.2 Path classes at 833 ps
--------------------------

Repair at 833 ps closed every class that the 1.3 layout would have
failed, by sizing and buffering within 13 um2 of the release 1.3 cell
area. No RTL, stage boundary or clock structure changed. ``make
class-paths`` reports the worst setup path of each class on the final
layout with the layout tool's timer (SS, extracted, derated); its slack
runs 2 to 11 ps below sign-off's. The cells are those after the launching
register or port, the data delay counts from its clock pin or the port,
and the clock figures are the derated arrivals as timed, the capture's
less the period.

===================================  ==========  =====  =========  ===========  ============  =========
Class                                Slack (ps)  Cells  Data (ps)  Launch (ps)  Capture (ps)  CRPR (ps)
===================================  ==========  =====  =========  ===========  ============  =========
Merge SEC-DED decisions              +30.4       14     726.3      365.7        303.9         44.9
Merge correction                     +35.3       12     696.6      369.1        303.6         12.6
Merge byte select and re-encode      +27.5       7      697.1      364.4        308.8         12.6
Ingress correction                   +47.9       15     694.0      372.8        312.3         20.5
Queue registers                      +39.1       16     717.6      362.1        307.8         43.7
Queue clock-gate enables             +34.3       16     550.4      369.1        197.5         20.5
Read tracker (from ``rdcmd_valid``)  +23.9       9      322.0      365.7        310.5         0.0
Read tracker clock-gate enables      +27.9       9      234.4      365.7        251.3         0.0
Transcode                            +37.0       14     695.7      363.7        309.4         12.6
Read return                          +40.7       7      704.2      362.9        305.5         31.9
Register port counters               +36.5       12     698.2      369.9        308.9         33.1
PHY DFI write inputs                 +344.6      2      289.1      363.6        231.6         20.6
PHY read data to registers           +281.9      3      431.2      270.2        242.3         20.6
Register file inputs                 +89.9       17     578.7      368.3        261.4         20.5
Register file read data              +324.1      3      445.0      306.6        303.3         20.5
North inputs                         +23.9       9      322.0      365.7        310.5         0.0
North outputs                        +40.2       2      352.6      362.8        305.0         20.6
West inputs                          +37.9       3      218.2      365.7        309.6         0.0
West outputs                         +40.1       2      242.5      369.9        305.0         12.6
===================================  ==========  =====  =========  ===========  ============  =========

The classes named for this release stand as follows.

- Merge SEC-DED decisions. Repair sized the syndrome and decision tree
  from the smallest gates up (``XOR2xp5`` and ``OAI22xp5`` ahead,
  ``OR2x2`` and ``AND3x1`` near the end) and took the data path from
  810 ps to 726 ps. The launch registers (word 3 of ``new_read_q``) and
  the decision register part below ``clkbuf_leaf_44_clk``, with one gate
  and one buffer on each side. As timed, those two stages take 78.5 ps to
  the launch and 61.7 ps to the capture, about 10 ps apart without
  derates and 7 ps more with them, and the common path returns 44.9 ps.
  A decision register on the branch of its own word's launch registers
  would take back most of those 17 ps. It was not tried, because the
  class closes at +41.0 ps at sign-off and does not set the block's worst
  slack.
- Queue read and link encode to the south macros. The queue's read data
  reaches the transcode's ``read_data_q`` with +324.1 ps. The check and
  correction into ``corrected_q`` is the transcode class (+37.0 ps), and
  the link encoder from ``corrected_q`` to the DFI mask register keeps
  +55.1 ps at sign-off. The DFI data and mask registers drive the macro
  pins directly, with +344.6 ps against the PHY's 60 ps setup.
- Correction and fold XOR trees. The ingress correction (+47.9 ps), the
  transcode correction (+37.0 ps) and the read return's link syndrome
  (+40.7 ps) closed by sizing alone.
- Queue-merge loop on the SRAM ports. The register file inputs keep
  +89.9 ps and the merge's stages +27.5 to +35.3 ps.
- Register port counters (+36.5 ps) and the other units closed by sizing.
- Macro boundaries. The macro clock aims do not depend on the period: the
  PHY's pin stands 90 ps ahead of the mean register arrival for its
  internal insertion, and each register file's pins 55 ps ahead for their
  derated hold. The finish stage set them again on the extracted layout
  at 833 ps: every ``rclk`` within 4.9 ps of its lead, each PHY clock
  within 0.6 ps (``6_macro_taps.rpt``). The project's clock report reads
  the register files 54.9 to 62.0 ps ahead of the mean register arrival
  (347.3 ps) at SS and the PHY's internal clock 0.6 ps from it. Setup at
  the DFI write inputs (60 ps) and after read data at 220 ps keeps over
  280 ps at 833 ps.
- Sizing, threshold voltage and repair margin. SLVT cells are 2.3% of the
  cells of the final layout (the own check's bar is 25%). Setup repair
  still stops at 10 ps on the layout tool's estimates, and the final
  layout keeps +25.7 ps at sign-off.

The worst ends of the final layout are the read tracker's paths from
``ch0_rdcmd_valid``: the north input budget leaves 347 ps inside the
block, and the pointer and group-gate enables take 9 cells of it.


3 Final layout
==============

3.1 Sign-off
------------

The final layout is built by the flow of commit cddb956 (synthesis to GDS
on 8 layout threads). Of the later commits only 1907b89 touches an input
of the layout, and the finish stage rebuilt with it gave the same final
DEF and GDS.
``make signoff SIGNOFF_ARGS=--record`` on the build of commit 0e24b0f, on
22 December 2026, gave SIGNOFF PASS with 29 checks passed and wrote
``runs/signoff.csv``, and every own check passed (26 minutes 16 seconds):

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  slack        36 of 36 items passed, 253 s
   PASS  rtl          7 of 7 items passed, 529 s
   PASS  power        3 of 3 items passed, 728 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  ir           2 of 2 items passed, 1044 s
   PASS  mutants      2 of 2 items passed, 1097 s
   PASS  sdc          20 of 20 items passed, 1526 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=52201 cell_area_um2=9321.2 power_mw=145.98
   period_ns=0.833 setup_slack_ns=0.025693 hold_slack_ns=0.009805 cell_power_mw=19.161
   SIGNOFF PASS wdp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ...
   own checks: all passed

The figures against release 1.3 (run record Release 1.3, power and area
recovery, section 4) are given below.

=================================  ===========  ===========
Figure                             Release 1.3  Release 2.0
=================================  ===========  ===========
Period (ns)                        0.937        0.833
``setup_slack_ns``                 0.0461       0.0257
``hold_slack_ns``                  0.0110       0.0098
``power_mw``                       139.94       145.98
``power_mw - macro_power_mw``      17.08        19.16
``cell_area_um2``                  9,308.6      9,321.2
``synth_cells``                    50,802       52,201
Placed cells                       60,735       60,762
SLVT share of cells (%)            2.5          2.3
``ir_drop_pct``                    2.12         2.13
=================================  ===========  ===========

3.2 Cell area
-------------

The cell area by class (``make cell-classes``, final database, against
release 1.3 in parentheses, um2) is: logic from synthesis 2,947.5
(2,912.2), scan flops 5,281.1 (5,280.8), clock gates 224.1 (224.1), clock
tree and macro clock buffers 176.1 (157.5), setup repair 310.8 (313.8; of
it 50.3 of logic that repair rebuilt), design repair and port buffers
110.7 (111.6), hold cells 209.9 (247.2; 151.1 on input ports), tie cells
3.9 (3.9) and spare cells 56.3 (56.3). Synthesis at 833 ps gave 1,399
more cells, and repair at 833 ps spent no more area than at 937 ps.

3.3 Power at 833 and 937 ps
---------------------------

Sign-off's power check runs the workload at 833 ps. It gave
``power_mw`` 145.98, of which 57.98 mW is Liberty's and 88 mW the locked
macro figures, and 19.16 mW for the standard cells. The groups below come
from ``scripts/power_groups.py`` on that run, against the release 1.3
layout at 937 ps (run record Release 1.3, power and area recovery,
section 4).

=====================================  =========  ===========  ===========
Group                                  Instances  833 ps (mW)  Release 1.3
=====================================  =========  ===========  ===========
128x64 register files                  10         33.32        29.82
64x64 register files                   8          3.39         3.13
PHY macros                             2          2.10         1.91
Flip-flops                             14,460     8.67         7.69
Clock tree buffers and inverters       1,135      4.76         4.33
Clock gates                            848        0.93         0.80
Hold buffers                           2,614      0.30         0.30
Design and setup repair, port buffers  5,833      1.60         1.51
Other logic                            35,334     2.90         2.44
Sum from Liberty                                  57.98        51.94
=====================================  =========  ===========  ===========

``make power-periods`` sets the same workload activity, per clock cycle,
on the final layout in the layout tool, and reports Liberty's power with
the clock at 833 and at 937 ps. At 833 ps it read 58.30 mW, 0.6% above
sign-off's 57.98 mW, and at 937 ps 52.10 mW. The same layout therefore
draws about 140.1 mW at 937 ps with the locked 88 mW, of which 17.3 mW in
the standard cells (sequential 7.78, combinational 4.39, clock 5.15 mW),
against 139.9 and 17.1 mW for the release 1.3 layout.

3.4 The RTL check's note
------------------------

Sign-off's RTL check compares the final netlist with the RTL. On the
release 2.0 layout it passed with the note that 1,317 of 47,543 compare
points rest on 20,000 random cycles (1,319 on release 1.3). The points are
the registers behind the ECC parity trees: the ingress syndromes, the
transcode's ``corrected_q`` and the merge's ``new_fixed_q``, the merge's
check bits and eight ``uncorrectable_fixed_q`` bits, the read return's
ECC and syndrome registers, the DMI registers and ten event registers.

No change brought the note. The check was run again on the final layouts
rebuilt from the commits of releases 1.0 (0511f82: 1,317 of 47,507), 1.1
and 1.2 (7a918bb: 1,326), and on the commits before the register-file
clock gates (10f2834: 1,322) and before the smallest gates (4b434dd:
1,318), each in a scratch clone. The release records had quoted the
check's line without its notes.

Synthesis builds each parity tree in its own order, so the final netlist
has few internal points that match the RTL's, and the check's two bounded
proof passes leave these points open. The second pass ran out of time on
the release 1.3 netlist; run without a time limit on the same problem, it
took 177 s and still left 394 points. A synthesis mode that keeps the
netlist close to the RTL's structure (``tools/README.rst``, section 3)
left 84 points open, but it took 130 um2 more at synthesis and the layout lost
57 ps of setup on the layout tool's timer at 937 ps (9,445.5 um2), so it
was not kept. Barring the full-adder cells changed nothing (1,320). The
note therefore stays, with this cause.

The equivalence proof in CI (``make equiv``, on the placed netlist) decides
these registers' function but not each register's next state: it leaves
the registers free and proves every output and every register-file and
PHY pin that they feed, with no point left open (exit 0 on the release 2.0
placed netlist in CI). It proves the placed netlist, before the clock gate
copies, tree and repair. The final netlist is tied to the RTL by
sign-off's own equivalence check (final against synthesis, 14,496 of
14,496 registers) and ``make equiv-synth`` (synthesis against the RTL,
exit 0 on the release 2.0 synthesis), which CI does not run.

3.5 Pictures
------------

The pictures show the final layout, with its register files, PHY macros
and clock wires, and its placement density (``make final-picture``). The
release 1.3 layout is pictured in the run record Release 1.3, power and
area recovery, section 4.

.. image:: speed_grade.png
   :alt: Release 2.0 layout, macros and clock wires

.. image:: speed_grade_density.png
   :alt: Release 2.0 layout, placement density


4 Not done and open
===================

- No RTL change was made, and none of the restructuring ideas for the
  merge decisions, the named XOR trees or the queue-merge loop was tried,
  since repair closed each class with at least 23.9 ps on the layout
  tool's timer.
- The macro views are typical only, so every path that touches a register
  file, and the register files' power, are estimates.
- Activity comes from a run without cell delays, so glitch power is left
  out. The power at 937 ps is the layout tool's report with sign-off's
  workload activity, not a sign-off figure.
- The standard-cell power goal is met with 0.84 mW to spare.
- The RTL check leaves 1,317 compare points to random cycles (section
  3.4).
