====================================
Release 1.3, power and area recovery
====================================

1 Baseline
==========

Release 1.3 implements the release 1.2 function again with less power and
area, at the same clock, outline, pins and bench. The first step folded the
release 1.2 patches into ``rtl/``, ``tb/`` and ``model/`` (commit 10f2834),
so that ``tb/wdp_tb.sv`` equals the locked bench, and ran the folded RTL
through the release flow unchanged. ``make signoff`` on a fresh clone of
that commit, beside the lock, on 22 December 2026 (layout on 8 threads,
sign-off ``-j 8``) is the baseline of this record.

The run ended with SIGNOFF FAIL on the rebuilt check alone. The released
Liberty views and spare list belong to the ECO layout of release 1.2, so
they were bound to differ, but the block LEF differed too: the 32 scan pins
had moved. The flow placed each scan pin level with its chain's first or
last flop, and a new placement moves the chain ends (section 2.7). Every
other check passed.

The baseline's figures are listed below, beside those of release 1.2 (run
record ECO, section 6).

=================================  ============  ===========
Figure                             Release 1.2   Baseline
=================================  ============  ===========
``setup_slack_ns``                 0.0542        0.0562
``hold_slack_ns``                  0.0098        0.0108
``power_mw``                       217.48        217.38
``power_mw - macro_power_mw``      21.6          21.43
``cell_area_um2``                  9,838.4       9,779.4
``placed_cells``                   59,410        58,357
``ir_drop_pct``                    2.65          2.65
=================================  ============  ===========

The workload power by group is given below (``scripts/power_groups.py`` on
``power/instances.tsv`` of the run and the cell classes of the final
database). The register files' 106 mW is Liberty's power of their clock
pins, which the kit charges on every edge, and the locked ``macro_mw``
figures (88 mW) come on top of the sum.

=====================================  =========  ======
Group                                  Instances  mW
=====================================  =========  ======
128x64 register files                  10         59.10
64x64 register files                   8          46.96
PHY macros                             2          1.89
Flip-flops                             14,460     9.54
Clock tree buffers and inverters       1,527      6.17
Clock gates                            736        0.60
Hold buffers                           3,330      0.54
Design and setup repair, port buffers  4,584      1.44
Other logic                            31,992     3.14
Sum from Liberty                                  129.38
=====================================  =========  ======

The figures of the run were ``clock_power_mw`` 6.77,
``sequential_power_mw`` 9.54, ``combinational_power_mw`` 5.12,
``internal_power_mw`` 117.75, ``switching_power_mw`` 9.18 and
``leakage_power_mw`` 2.44.

The cell area (``make cell-classes``, final database, without taps, end
caps, fill and decaps, which sign-off leaves out as well) was 9,779.6 um2,
of which logic from synthesis 3,342, scan flops 5,281, clock gates 193,
clock tree 214, port buffers 98, setup repair 230, hold cells 289 (225 of
them on input ports) and tie cells 54.


2 Measures
==========

2.1 Register-file clocks
------------------------

Cause. Every register file had both clock pins wired straight to the tree,
and Liberty charges a file's clock power on every edge of either pin,
whatever ``ren_in`` and ``wen_in`` are. In the workload the queue files'
enables are high in 49% of the cycles and the merge buffers' in 4.6%.

Change (commits b4a18a8, f88713a). Each wrapper (``sram_2c_128x64``,
``sram_2c_64x64``) gates its read clock with the read enable and its write
clock with the write enable, one ``clock_gate`` for each file and port (36
gates), with ``scan_en`` as test enable. The files keep their enables, so a
read or write still happens only when it did before, and the queue's
read-during-write forwarding is unchanged. The bench passed unchanged on
the RTL in two states (Verilator, sign-off) and four (``make
bench-4state``).

The tree hook now takes the gates' clock pins off the clock net in place
of the files' pins, and hangs them on the macro clock buffers, which are
aimed through the gates at the file pins as before. The first trial (t1)
left half the files 7 to 40 ps late on global routes: the RTL's gate,
ICGx1, took 200 ps at SS from its clock pin to the file's (25 fF plus
wire). Layout now makes each of these gates an ICGx4 (``cts_setup.tcl``);
in trial t2 every file was 24 to 49 ps early on global routes. The finish
stage's tap rounds then set each macro clock again on the extracted layout
with the gates in the path: in trial t5 every register file's ``rclk``
ended within 3.9 ps of its 55 ps lead (``6_macro_taps.rpt``). The rounds
aim at ``rclk``; ``wclk`` hangs on the same buffer through its own gate,
and the project's clock report holds all 36 pins at least 20 ps ahead of
the register mean at SS.

``make gate-enables`` times each gate's enable at SS against the gate's own
clock arrival on the extracted layout. On trial t2 the worst was +100.9 ps
(``u_channel1.u_queue.g_bank[1].u_sram.u_read_gate.u_icg``, clock at
226.9 ps), against +208.3 ps at the file's own ``ren_in``. The report
fails without 36 timed gates: on the baseline layout, which has none, it
ended with ``gate_enables: FAIL 0 register-file clock gates timed, 36
expected``.

Gain, trial t2 against the baseline: register files 106.06 to 32.98 mW,
``power_mw`` 217.38 to 140.86 mW. The 36 gates add 36 cells and about
15 um2 (ICGx4).

2.2 Register clock gating
-------------------------

Cause. The flops that took a free clock with no enable were found by their
power per flop in the baseline (about 1.25 uW a flop for a clock edge in
every cycle, against 0.1 uW or less behind a gate that is mostly off). The
largest groups were the queue's slot state (768 flops, 0.96 mW), the error
counters (320 flops, 0.41 mW), the tracker's entry flags (384 flops,
0.50 mW) and the merge's stage registers (130 flops, 0.18 mW).

Change (commit b4a18a8). The slot state is clocked in groups of eight
slots, each only in a cycle with a completion, issue, write or tracked
notice on one of its slots (32 gates). The tracker's flags are clocked in
groups of four entries, in a cycle with an allocation, landing, release or
a waiting candidate among them (24 gates); a waiting candidate counts, so
that the arbiter's priority chain stays off the enable. Each error counter
is clocked only when it counts or clears (20 gates). The merge's stage
registers were left on the free clock (0.18 mW); gating them was not
tried.

Gain, trial t2 against the baseline: flip-flops 9.54 to 7.74 mW, clock
tree 6.17 to 4.23 mW (fewer free-running sinks, so 1,118 tree cells for
1,527), clock gates 0.60 to 0.81 mW. The standard cells' share,
``power_mw - macro_power_mw``, fell from 21.43 to 17.97 mW.

Mutants in these enables change only power. The default draw of the
mutants check on the new RTL (22 December 2026) caught 28 of 30 and 18 of
20 control mutants (the bars are 85% and 70%). The four survivors each
hold a clock gate's enable at 1: survivor 1 (a tracker group gate), 10
(the merge's read gate, which is older, held on through its reset term),
102 and 106 (slot-group gates). No functional bench can see them, and the
bench was not changed for them.

Clock gate copies of release 1.1. ``scripts/clock_levels.tcl`` sums the
tree's power by level on the baseline layout:

=====  ======  =======  ======  =====  ======  =======
Level  Branch  Buffers  mW      Gates  mW      Sinks
=====  ======  =======  ======  =====  ======  =======
1-3    free    6        0.169   0      0       0
4      free    42       0.847   0      0       26
5      free    197      2.068   14     0.012   11
6      free    229      0.441   722    0.587   1
6      gated   14       0.025   0      0       0
7      free    230      1.190   0      0       2,201
7      gated   772      1.377   0      0       11,957
8      both    37       0.052   0      0       302
=====  ======  =======  ======  =====  ======  =======

The 538 copies and their originals stand at level 6 and cost 0.59 mW, and
the tree builder put a buffer behind nearly every one (772 gated buffers,
1.38 mW), which toggles only when the gate is on. In exchange every copy
is a leaf-level sink beside its registers, so the free tree above them is
balanced at the leaves. A layout with a copy for every 48 registers in
place of 24 (trial t6) saved 76 um2 of gates and 7 um2 of tree, and
missed setup by 65 ps on the flow's own timer, so the copies stay at 24.

2.3 Hold on input ports
-----------------------

Cause. The minimum input delay is 0 ps against the mean register arrival,
and the write data's port registers sit behind gate copies, whose branches
came out of the tree 10 to 21 ps after the mean at FF (191.1 to 202.4 ps
against 181.4 ps in trial t5). The baseline had 2,500 hold cells on input
ports (225 um2). The four register stages
of the write data are plain copies up to the correction, so an earlier
clock on the port registers alone moves the hold cells onto the next
stage, and all four stages must move together; the queue's write ports,
clocked 55 ps early, then have 30.6 ps of hold at FF to give.

Three changes were tried:

- Trial t1b fed each of the 128 ingress gates from the tree net one level
  nearer the root, in two rounds. The added loads slowed those nets, and
  the ingress registers ended anywhere from 57.6 ps before to 123.7 ps
  after the mean at SS; the repair added 5,094 hold buffers at the tree
  stage and left -111 ps at a port register. It was stopped.
- Trial t7 asked the 2,624 ingress register clock pins for 30 ps of early
  latency and let the tree builder build it as skew. The input hold cells
  fell from 118 to 104 um2, but the tree grew from 156 to 422 um2 and the
  register-to-register hold cells from 54 to 104 um2. It was dropped.
- Trial t3 let hold repair use the HB delay cells, which give a buffer's
  delay or more for less area, at the tree stage and on global routes. The
  input hold cells fell from 246 to 122 um2 (trial t2 to t3). One repair
  made an input's port buffer a delay cell, which took 230 ps at SS to
  drive its wire; the input port buffers now keep the size that placement
  gave them (trial t4 onward). This change stands (commit 8f2a484).

The setup cost at SS of the delay cells on inputs is nil in effect: the
worst input path (``ch0_wr_data`` to its port register) kept 390 ps of
setup slack in trial t5.

2.4 Setup margin and power recovery
-----------------------------------

Cause. Repair stopped at 30 ps on placement estimates, and the routed
layouts kept 46 to 56 ps, against the 20 ps that this release is to keep.

Change (commit 8f2a484). Repair now stops at 15 ps. After the repair on
global routes, ``flow/route_finish.tcl`` runs the power recovery of
``repair_timing`` on every path with slack beyond that margin; the flow's
own recovery step stops when two corners are loaded (it reports power
without naming one), so it is left off.

Gain. The margin saved 15 um2 (trial t4 to t5) and left +32.9 ps on the
flow's timer. The recovery swapped 1,289 cells to a slower threshold
voltage and resized 1,143 others (953 of them up, 190 down), with no
change of area; its gain is leakage (2.44 mW in the baseline at TT).

2.5 Tie cells
-------------

Cause. The floorplan step gave each constant pin a tie cell of its own,
1,152 on the register files' write masks (53 um2), and placement repair
split a merged tie net again.

Change (commit 5e5685d). ``flow/ties.tcl`` merges the ties of each
register file into one before global placement and keeps the 18 nets from
repair. Tie cells fell from 1,224 to 90: 18 on the register files, 56 in
the spare groups and 16 on other constants. The gain is about 49 um2.

2.6 Spare cells
---------------

Each of the 56 spare groups takes an AND3 and an XNOR2 in place of a
NAND2, a NOR2 and an inverter, at equal area (0.087 and 0.131 um2), since
the release 1.2 change needed comparisons and three-input terms that the
groups lacked. The groups now hold 448 cells in the same 56.3 um2.

2.7 Scan pins
-------------

The flow placed each scan pin level with its chain's first or last flop,
so every new placement moved the pins, and the baseline's LEF differed
from the released one in 31 lines, all scan pins. ``flow/pins.tcl`` now
reads the scan pins' places from the released LEF (``release/wdp.lef``),
and the stitcher no longer moves them. The port buffers still stand beside
the pins.

2.8 Synthesis effort
--------------------

Synthesis at high effort, which builds at medium too and keeps the better
(tools/README.rst), took the netlist from 47,812 to 46,882 cells and its
estimated area by 71 um2, in about five times the time of the medium
effort (trial t8).


2.9 Smallest gates
------------------

Cause. The platform bars the weakest drive strength of every gate (the
``xp`` and ``x1p`` cells) to ease congestion, so synthesis mapped the logic
to cells of one size up: ``NAND2x1`` for ``NAND2xp5`` (0.087 for
0.058 um2), ``OAI22x1`` for ``OAI22xp5`` (0.146 for 0.087 um2),
``XOR2x2`` for ``XOR2xp5`` (0.160 for 0.131 um2). This block's global
routes had free tracks on every edge, so the bar bought nothing here.

Change (commit 01346ec). Synthesis and layout may use the ``xp`` and
``x1p`` cells. The ``HB`` delay cells, which the platform's bar also
covered, stay barred until hold repair frees them (``flow/flow.mk``).
With them free everywhere (trial t14), port buffering made 626 of the
input and 626 of the output port buffers delay cells (``HB1xp67`` to
``HB3xp67``), and the hand-off Liberty check then
found 150 port arcs more than 2 ps from flat timing, up to 10.7 ps
(``ch1_wr_data[88]`` setup at SS), because a delay cell drives the port's
wire slowly. Repair stops at 10 ps of setup in place of 15: with the small
gates, the layout at 15 ps kept +37.1 ps on the layout tool's timer
(trial t15), and at 5 ps it missed setup by 7.1 ps (trial t16).

Gain, final layout against the release 1.3 candidate of commit 99004ee:
logic from synthesis 3,347.0 to 2,912.2 um2, cell area 9,677.5 to
9,308.6 um2, standard-cell power 18.06 to 17.08 mW. Synthesis gives
50,802 cells for 47,792, since the smaller gates are more of them. The
global routes still had free tracks on every edge (55 edges over their
adjusted capacity, against 35).

2.10 Register policy of synthesis (tried, not kept)
---------------------------------------------------

Cause. Synthesis keeps every register of the RTL by name and with its
true value, so that the sign-off RTL check can pair them. The scan flops
have only an inverted output, so 9,940 inverters (435 um2 at synthesis)
restore the polarity; 2,683 of them sit between one register and the next
alone.

Change, trials t12 and t13. With synthesis free to join equal registers
and to store a register's complement, the pipeline copies alternate in
polarity and need no inverter: 3,574 fewer cells and 225 um2 less at
synthesis. Trial t13 (with the small gates) reached 9,104.7 um2 at
sign-off, and the placed netlist was proved equal to the RTL, but the
sign-off RTL check, which pairs registers by name and value, found 13,728
of 13,822 registers' next states different, and four read data bits of
the register port (``reg_rdata[20]``, ``[21]``, ``[27]``, ``[29]``)
became constant outputs. Listing the whole design as retimed would leave
the RTL check to random runs alone, so the registers stay kept.

2.11 Router markers
-------------------

Trial t14 left two end-of-line markers on M2 after detailed routing, at an
``OAI31xp67`` whose input pin abuts a scan flop; routing the net again
from scratch left them. The finish stage now gives the cells under each
marker a free site on either side, legalises, removes the wires of every
net of a moved cell and routes again (``flow/eco.tcl``). On t14 one round
moved three cells, routed 11 nets again and left no marker. The final
layout had no marker, so the round did not run.


3 Trials and the area goal
==========================

Every trial below was built from the stage that its change touched and
judged on the layout tool's own timer at SS (global routes, or the finish
stage's extraction), not signed off. Each row names the measure and what
it gave.

=====  =====================================================  ==========  ===========  ====================================
Trial  Change                                                 Area (um2)  Setup (ps)   Outcome
=====  =====================================================  ==========  ===========  ====================================
t1     register-file gates as ICGx1                           --          --           files 7 to 40 ps late; gates ICGx4
t1b    ingress gates fed one tree level up                    --          --           hold -111 ps, 5,094 buffers; stopped
t2     ICGx4 register-file gates, group gates                 9,829       --           power 140.86 mW, kept
t3     HB delay cells for hold repair                         --          -12          input hold 246 to 122 um2, kept
t4     port buffers keep their size                           9,656       --           kept
t5     setup margin 15 ps                                     9,640       +32.9        kept
t6     one gate copy for 48 registers, not 24                 9,563       -65          rejected
t7     30 ps early clock on the ingress registers             9,966       --           tree 156 to 422 um2, rejected
t8     synthesis at high effort                               --          -77          a port buffer resized to HB2
t9     high effort, hold repair without downsizing            9,784       +19.4        rejected (area)
t10    medium effort, no downsizing, scan pins from the LEF   9,741       +27.4        kept
t11    high effort, own repair on global routes, hold 5 ps    9,782       +8.8         rejected
t12    registers joined and complemented by synthesis         9,496       +25.3        RTL check (t13), rejected
t13    t12 with the smallest gates, signed off                9,105       +33.1        RTL check failed, rejected
t14    smallest gates, delay cells free too, signed off       9,241       +25.6        ports 10.7 ps off, rejected
t15    smallest gates, delay cells held for hold repair       9,353       +37.1        2.6 um2 over the goal
t16    t15 with setup margin 5 ps                             9,242       -7.1         rejected
t17    t15 with setup margin 10 ps                            9,308       +25.4        kept (commit 01346ec)
=====  =====================================================  ==========  ===========  ====================================

Trials t12 to t17 were built in scratch clones of commit 4b434dd with the
change of each row, at 8 layout threads (t13 at 7): t12 to t15 from
synthesis, t16 and t17 from the netlist of t15. Trials t13 and t14 were also signed off in full: t13 at
9,104.7 um2 and +45.2 ps, failing only the RTL check and the structure
check (section 2.10) besides the views to be released; t14 at 9,240.9 um2
and +42.8 ps, with every sign-off check passed but those, and the hand-off
Liberty check failed (section 2.9).

Three different attempts missed the goal of 9,350 um2 by the first
release 1.3 candidate (commit 99004ee, 9,677.5 um2): fewer clock-gate
copies (t6) lost setup, an early clock on the input registers in place of
hold cells (t1b, t7) grew the tree or broke hold, and synthesis at high
effort (t8, t9, t11) saved about 70 um2 of logic before layout but none
after it, since repair and hold cells took it back. That candidate is the
commit a6c98b3, whose release run failed on the area goal alone
(``release.rst``, section 7).

A fourth attempt found the cause in the cell set: the platform's bar on
the weakest drive strengths made every gate one size larger than the
logic needs (section 2.9). With those cells free, delay cells held back
for hold repair and setup repair stopping at 10 ps (t17), the goal is met
with 41 um2 to spare: 9,308.6 um2 at sign-off (section 4). The scan flops
still take 5,280.8 um2, 57% of the cell area, and the logic from
synthesis 2,912.2 um2.


4 Final layout
==============

The final layout was built by ``make signoff SIGNOFF_ARGS=--record`` from
commit 5b56307 on 22 December 2026, in the main build folder emptied
first (8 layout threads, sign-off ``-j 8``, about 35 minutes from
synthesis to the own checks). Its DEF equals that of trial t17 byte for
byte. The sign-off verdict was SIGNOFF PASS: 29 checks passed, the record
was written to ``runs/signoff.csv``, and frozen, antenna, levels and
faults did not apply. The closing lines:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 376 s
           note: not a full proof: 1319 of 47543 compare points rest on 20000
           random cycles (u_channel0.u_ingress.syndrome_q[0], ...)
   PASS  drc          3 of 3 items passed, 831 s
   PASS  mutants      2 of 2 items passed, 929 s
   PASS  gatesim      18 of 18 items passed, 962 s
   PASS  sdc          20 of 20 items passed, 1189 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wdp: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

Every own check passed on this layout (scan shift through the 16 chains,
reset in four states on RTL and netlist, clock report at SS and FF, design
figures), and the hand-off checks passed on its views (``check_lef``, and
``check_liberty`` flat and model at SS and FF, the model within 0.97 ps
of flat timing at SS and 0.48 ps at FF), run on the identical build of
trial t17. The block LEF is byte for byte that of release 1.2.

=================================  ============  ===========  ===========  ===========  ========
Figure                             Release 1.2   Baseline     Candidate    Release 1.3  Goal
=================================  ============  ===========  ===========  ===========  ========
``power_mw``                       217.48        217.38       140.87       139.94       160
``power_mw - macro_power_mw``      21.6          21.43        18.06        17.08        19.4
``cell_area_um2``                  9,838.4       9,779.4      9,677.5      9,308.6      9,350
``setup_slack_ns``                 0.0542        0.0562       0.0270       0.0461       0.020
``hold_slack_ns``                  0.0098        0.0108       0.0113       0.0110       0
``synth_cells``                    --            47,812       47,792       50,802
``placed_cells``                   59,410        58,357       56,634       60,735
``ir_drop_pct``                    2.65          2.65         2.12         2.12
``clock_latency_ns``               --            --           0.358        0.371
=================================  ============  ===========  ===========  ===========  ========

The candidate column is the first release 1.3 layout (commit 99004ee,
released as the candidate commit a6c98b3), whose sign-off left the area
goal open.

Power by group on the final layout (``scripts/power_groups.py``):

=====================================  =========  =======  ========  =========
Group                                  Instances  mW       Baseline  Candidate
=====================================  =========  =======  ========  =========
128x64 register files                  10         29.82    59.10     29.79
64x64 register files                   8          3.13     46.96     3.13
PHY macros                             2          1.91     1.89      1.90
Flip-flops                             14,460     7.69     9.54      7.76
Clock tree buffers and inverters       1,093      4.33     6.17      4.66
Clock gates                            848        0.80     0.60      0.81
Hold buffers                           3,233      0.30     0.54      0.25
Design and setup repair, port buffers  5,650      1.51     1.44      1.35
Other logic                            34,913     2.44     3.14      3.23
Sum from Liberty                                  51.94    129.38    52.87
=====================================  =========  =======  ========  =========

The run's figures: ``clock_power_mw`` 5.14, ``sequential_power_mw`` 7.69,
``combinational_power_mw`` 4.25, ``internal_power_mw`` 41.46,
``switching_power_mw`` 8.05 and ``leakage_power_mw`` 2.43 (baseline 6.77,
9.54, 5.12, 117.75, 9.18 and 2.44). Leakage did not fall: at TT it is
nearly all the register files' and the flops'.

Cell area by class (``make cell-classes``, final database) against the
candidate (the same report on a rebuild of commit 4b434dd, whose cell
area, 9,677.4 um2, is the candidate's): logic from synthesis 2,912.2 (3,347.0), scan flops
5,280.8 (5,279.6), clock gates 224.1 (224.1), clock tree and macro clock
buffers 157.5 (173.6), setup repair 313.8 (274.0; of it 62.0 and 91.8 um2
of logic that repair rebuilt), design repair and port buffers 111.6
(114.1), hold cells 247.2 (204.0; 143.1 and 124.8 of them on input
ports), tie cells 3.9 (3.9), spare cells 56.3 (56.3). The smaller gates
took 435 um2 from the logic and 16 um2 from the tree, and setup repair and
hold cells took back 83 um2 of it.

Register-file clock gates on this layout (``make gate-enables``, SS,
extracted): all 36 timed, the worst enable slack +91.1 ps at
``u_channel0.u_queue.g_bank[4].u_sram.u_read_gate.u_icg`` (clock at 254.5
ps). The finish stage's macro taps (``6_macro_taps.rpt``) set every
register file's ``rclk`` within 4.1 ps of its 55 ps lead, with the gates
in the path, and each PHY clock within 2.2 ps of its 90 ps lead. The
project's clock report puts the register files 53.2 to 59.3 ps ahead of
the mean register arrival (378.7 ps) at SS and the PHY's internal clock
2.2 ps from it; the sign-off clock latency is 371 ps at SS and the port
skew 21.4 ps.

The mutants check of this run caught 100% of the drawn mutants and of the
control mutants; the four survivors of the earlier draw on this RTL
(section 2.2) were not drawn this time and stay listed there.

The pictures show the final layout: the 18 register files, the PHY macros
on the south edge and the clock wires, and the placement density
(``make final-picture``).

.. image:: recovery.png
   :alt: Release 1.3 layout, macros and clock wires

.. image:: recovery_density.png
   :alt: Release 1.3 layout, placement density


5 Open
======

- The area goal is met with 41 um2 to spare (section 3); the scan flops
  take 57% of the cell area, and a further cut needs fewer registers.
- The RTL check proved all but 1,319 of 47,543 compare points of the
  final netlist; those (the ingress syndrome registers among them) rest on
  20,000 random cycles, as the check's note says.
- The macro views are typical only, so the register files' power, which
  the gates cut from 106.06 to 32.92 mW, is Liberty's typical figure.
- Activity comes from a run without cell delays: glitch power is left out.
- The merge's stage registers stay on the free clock (0.18 mW).
- Leakage (2.44 mW at TT) is where it was; a threshold-voltage swap by
  slack was not tried.
