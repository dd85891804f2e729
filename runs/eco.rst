===================================
Release 1.2 ECO, merge-pulse check
===================================

1 Change
========

Release 1.1 checks an event of cycle m+5, the cycle before a merge's
``chC_merge_valid`` pulse, against the merge's outcome, which the scheduler
cannot know yet. A write or a merge notice for the slot of a failing merge,
sent in m+5, is therefore not flagged, although rule 4 forbids it, and an
issue of the slot of a passing merge in m+5 is not flagged either, although
rule 3 forbids it. Release 1.2 keeps a merge in flight until its pulse: in
cycle m+5 the completing merge's slot is checked as MERGING, so a write is
WRITE_BUSY, a merge notice MERGE_STATE and an issue ISSUE_STATE, with the
counts and the first-error log of the register map. What each event does
to the slot state and the data is unchanged. The Interface Specification
(section 7.1) states the release 1.2 behaviour, the state and data after
each event of m+5, and the release 1.1 behaviour as a note.

The change was made as a real block takes one after release. ``rtl/``,
``tb/`` and ``model/`` stay at release 1.1, so that the base flow rebuilds
the release 1.1 layout exactly, and the changes stand as patches in
``eco/``, which ``make eco-src`` applies to a copy under ``build/eco/src``:

=====================  ===============================================================
Patch                  Change
=====================  ===============================================================
``eco/rtl.patch``      ``wdp_queue`` compares the merge unit's pulse registers
                       (``merge_valid``, ``merge_slot``) with the slot of each checked
                       event and treats a match as an illegal state
``eco/tb.patch``       the bench's slot-state model of release 1.2 and the run
                       ``merge_pulse``
``eco/model.patch``    the reference model of release 1.2 and its tests
=====================  ===============================================================

2 Tests before and after the patch
==================================

The run ``merge_pulse`` sends, on both channels, a write, a merge notice and
an issue of the merging slot in m+4, m+5 and m+6, for a passing and for a
failing merge (36 cases), and one more case of an issue in m+4 followed by
a write in m+5. Each case checks the flags through the counters and the
first-error log, and the burst that is sent, and then uses the slot again.
The bench's own slot-state model changed with it: the completion is placed
in m+4, an event of m+5 on the completing slot is judged as MERGING, and a
queue read is judged in the cycle it reads the register files, so that an
issue in m+4 of a passing merge expects the merged burst. The old model,
run on the patched RTL, gave 34 mismatches in the new run, all of them in
the state and data after events of m+4 and m+5, which no earlier run sent.

On the unpatched RTL (``make eco-bench ECO_PATCHES="eco/tb.patch
eco/model.patch"``, with absolute paths), the run fails exactly on the
three cases of m+5 that release 1.1 does not flag, on both channels, and on
the m+4 issue and m+5 write case:

.. code-block:: text

    MISMATCH cycle 266: register 18 (ch0 PROTO) reads 00000001, expected 00000002
    MISMATCH cycle 1503: register 18 (ch0 PROTO) reads 00000000, expected 00000001
    MISMATCH cycle 1520: register 1a (ch0 FIRST_ERR) reads 00000000, expected 800a0046
    CASE ch0 issue in m+5 of a passing merge on slot 70 FAILED (2 mismatches)
    MISMATCH cycle 3443: register 18 (ch0 PROTO) reads 00000000, expected 00000001
    CASE ch0 write in m+5 of a failing merge on slot 64 FAILED (1 mismatches)
    MISMATCH cycle 3930: register 18 (ch0 PROTO) reads 00000000, expected 00000001
    CASE ch0 merge notice in m+5 of a failing merge on slot 67 FAILED (1 mismatches)
    BENCH FAIL (10 mismatches)

With every patch, ``make eco-bench`` passes (12 of 12 bench items, all nine
runs ``BENCH PASS``), ``make eco-bench-4state`` passes all nine runs in four
states, and ``make eco-model-test`` passes 94 tests. The new run takes
about 0.15 s of the bench's 40 s.

The model patch adds 19 tests. Without the model change, 7 of them fail
(the six cases of m+4 and the issue-then-write case). The six single
events of m+5 pass there, because the release 1.1 model already judged a
lone m+5 event on the merging slot as MERGING, against the release 1.1
specification and RTL. A model with only the completion moved to m+4 (the
release 1.1 rule) fails the three m+5 cases that release 1.2 adds and the
issue-then-write case.

Writing the run settled the points below.

* An issue in m+4 of a passing merge sends the merged burst, because its
  read meets the write-back (Interface Specification, section 8). The
  ISSUE_STATE row of section 7.1 said the stored burst and was corrected.
* The burst after a write in m+4 (WRITE_BUSY) is not specified, so it is
  not compared.
* After a failing merge the read's RD_UE, the merge's MRG_UE and the
  violation reach the registers less than 8 cycles apart, so their order is
  free and the first-error log may hold any of them. The bench accepts any
  of the three there, which is weak, and checks the log exactly after a
  passing merge.
* A merge notice in m+5 while the tracker is full is not specified, and the
  run keeps entries free.

3 Gate-level change
===================

The change was mapped by hand from the RTL diff. A synthesis of the patched
copy (``make eco-synth``, the netlist that sign-off proves the ECO layout
against) gave 47,354 cells against 47,183 for release 1.1, because
synthesis optimizes the whole design again. Its difference from the release
netlist is spread far beyond the queue checks and says nothing about the
smallest change.

In each channel the RTL diff adds, for each of the three checked events,
an equality of the event's 7-bit slot with ``merge_slot``, ANDed with the
event's valid bit, ``merge_valid`` and the inverse of the queue's reset, and
ORed into the D input of the event's flag register. The registers
``u_merge.merge_valid`` and ``u_merge.merge_slot`` are those that drive the
``chC_merge_valid`` and ``chC_merge_slot`` ports. Their inverted outputs
(QN) and those of the slot registers feed the equality directly, since
XNOR of two complements is the XNOR of the values. The reset term matters:
without it a hit in the first cycle of a queue reset would set a flag that
the reset clears in the RTL.

The table gives the cells of one channel.

=======================  ======  =====================================================
Function                 Cells   Inputs
=======================  ======  =====================================================
slot equality, per bit   21      XNOR2 of the slot register's QN and ``merge_slot`` QN
AND of bits 0 to 3       3       AND4
AND of bits 4 to 6 and   3       AND4
the event's valid
pulse, once              1       AND2 of ``merge_valid`` and the reset register's QN
hit                      3       AND3
new D                    3       OR2 of the old D net and the hit
Total                    34
=======================  ======  =====================================================

4 Spare cells
=============

4.1 What the spares hold
------------------------

Each channel has 28 spare groups on a grid of 7 by 4, 15 um apart in x and
26 um in y, with one AO22, two NAND2, two NOR2, two inverters, a buffer and
a flop each. No group holds an XOR, an XNOR or a gate with more than two
inputs, so one equality bit takes an AO22 (a.b + a'.b', with both
polarities of both inputs) or three NAND2 or three NOR2, and the AND trees
take two-input gates. The change of one channel then needs at least 21
equality gates, 16 NAND2, 12 NOR2 and 3 inverters for the trees and the OR,
and a buffer for each polarity of each ``merge_slot`` bit, which feeds all
three comparisons: 52 logic cells and 14 buffers at the least.

The registers that the change reads and writes stand within 40 um of each
other along the north edge of each channel (channel 0 at x 14 to 53 um,
channel 1 at x 155 to 178 um, y 110 to 123 um). The table counts the groups
of each channel whose AO22 lies within a distance (x plus y) of the flag
registers.

==========  ===========  ===========
Distance    Channel 0    Channel 1
==========  ===========  ===========
30 um       4            4
45 um       6            8
60 um       10           13
90 um       16           19
==========  ===========  ===========

The 21 equality bits of a channel alone need 21 AO22 or their equivalent in
NAND2 and NOR2, so the change reaches groups 60 to 100 um from the
registers, and each long hop is driven by a cell of size x1.

4.2 Trials
----------

Three builds of the change from spares were routed and timed on the ECO
stage's own extraction at SS. Each took the nearest free cells by query;
they differ in the order and the aim of the choice. The third is kept as
``flow/eco_spares.tcl`` (flow variant ``eco_spares``). The first two were
earlier forms of that script and are not kept.

=====  =============================================  ============  =======  ===============
Trial  Choice of cells                                Spare cells   Groups   Worst setup
=====  =============================================  ============  =======  ===============
1      trees beside the flag register, then equality  139           29       -505.9 ps
       bits nearest to their inputs
2      as 1, with a buffer for each ``merge_slot``    not recorded  --       -485.3 ps
       polarity
3      ORs first, equality bits of the three events   177           39       -267.7 ps
       in turn, each tree gate between its inputs
=====  =============================================  ============  =======  ===============

The worst path of trial 2, from ``u_channel0.u_merge.merge_slot[6]`` to
``event_merge_state``, shows the cause. The equality bit and the tree of
``event_merge_state`` were left with groups 26 to 80 um away (rows 0 and 1),
and each hop between them is driven by an x1 cell.

.. code-block:: text

    Fanout  Cap  Slew  Delay  Time  Description
         3   10   170    157   544  u_channel0.u_merge.merge_slot[6]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         5   14   176    143   687  u_channel0.u_merge._05083_/Y (INVx1_ASAP7_75t_R)
         3   18   109    119   806  spare_ch0_r2_c0_buf/Y (BUFx2_ASAP7_75t_R)
         1    1    45     43   849  spare_ch0_r2_c4_nor2_1/Y (NOR2x1_ASAP7_75t_R)
         1    1    50     28   877  spare_ch0_r2_c4_nor2_0/Y (NOR2x1_ASAP7_75t_R)
         1   15   250    126  1003  spare_ch0_r2_c3_nand2_1/Y (NAND2x1_ASAP7_75t_R)
         1    4   104    110  1113  spare_ch0_r0_c0_nor2_1/Y (NOR2x1_ASAP7_75t_R)
         1   17   288    154  1267  spare_ch0_r1_c0_nand2_0/Y (NAND2x1_ASAP7_75t_R)
         1   17   243    215  1482  spare_ch0_r3_c4_nor2_1/Y (NOR2x1_ASAP7_75t_R)
         1   10   203    155  1636  spare_ch0_r1_c0_nor2_1/Y (NOR2x1_ASAP7_75t_R)
         1    3    80     78  1714  spare_ch0_r3_c1_inv_0/Y (INVx1_ASAP7_75t_R)
                                    -485  slack (VIOLATED)

The ORs also took the old D paths, which keep about 100 ps of slack in
release 1.1, below zero wherever the nearest free NOR2 stood 40 um from
the flag register (trial 2, ``event_issue_state`` of channel 0, -163.7 ps).
A spare build would need the groups within 30 um to hold the whole change.
They hold a fifth of it, so the change was made as an all-layer ECO
instead.

5 ECO layout
============

5.1 Stage
---------

``flow/eco_cells.tcl`` (``make eco-layout``, flow variant ``eco``) starts
from a copy of the base flow's final database. It finds the registers by
name, removes the fill, locks every placed cell, creates the 68 cells of
section 3 at the mean of their drivers and their flag register, and
legalises them alone into the free sites. The fill is placed again around
them, the 140 nets whose pins changed (68 new nets and 72 that gain a load
or lose a D pin) lose their wires, and the incremental global and detailed
route take them again, with no router violation left. The stock final
report, the GDS merge and the GDS dates follow. The stage takes about
15 seconds at 8 threads.

The new cells stand beside the registers that they join. Legalisation moved
each one at most 2.3 um from its starting point.

==============  ==========================  =========================
Channel         Region of the new cells     Flag registers
==============  ==========================  =========================
0               x 18 to 29 um, y 113 to     x 14.6 to 21.4 um,
                119 um                      y 115 to 116 um
1               x 160 to 169 um, y 113 to   x 162.7 to 163.9 um,
                124 um                      y 119 to 123 um
==============  ==========================  =========================

The pictures show the two areas, with the new cells highlighted (channel
0 on the left, channel 1 on the right; ``make eco-picture``).

.. image:: eco_ch0.png
   :width: 45%

.. image:: eco_ch1.png
   :width: 45%

5.2 Frozen check
----------------

The ECO configuration (``signoff/wdp_eco.toml``) holds the start layout's
placement, pins, pin order, outline, clock tree and the grid layers M8 and
M9 with their vias, and its goals state the change.

=================  ======  ======
Figure             Goal    Run
=================  ======  ======
cells added        68      68
cells removed      0       0
cells resized      0       0
cells moved        0       0
nets rerouted      150     147
=================  ======  ======

The router rerouted seven nets beyond the 140 of the change, neighbours of
the new cells' pins. The fill of release 1.1 was removed and placed again
(161,767 filler and decap cells), which the frozen placement check leaves
out.

5.3 New paths
-------------

``make eco-paths`` times the six flag registers in the functional mode on
the sign-off parasitics, one corner a session. The worst setup path to each
is still the old path through the slot-state read, which now passes the
new OR2. Hold at FF comes from the new paths, which are short.

=========================================  ==========  =========  =========  ==========
Register                                   Release     Setup SS   Hold SS    Hold FF
                                           1.1 setup
=========================================  ==========  =========  =========  ==========
``u_channel0.u_queue.event_write_busy``    +97.2       +53.9      +165.0     +70.9
``u_channel0.u_queue.event_issue_state``   +123.0      +96.2      +120.0     +59.4
``u_channel0.u_queue.event_merge_state``   +122.0      +84.8      +153.9     +69.5
``u_channel1.u_queue.event_write_busy``    +110.3      +68.1      +138.6     +61.6
``u_channel1.u_queue.event_issue_state``   +118.4      +84.6      +155.2     +67.2
``u_channel1.u_queue.event_merge_state``   +117.2      +79.8      +152.7     +67.8
=========================================  ==========  =========  =========  ==========

Slacks are in ps. The release 1.1 column was read the same way on the
release 1.1 layout. In sign-off the block's worst setup slack fell from
+56.5 to +54.2 ps. Its setup report at SS now opens with the write-state
path into ``event_write_busy`` of channel 0 (+54.2 ps), followed by the
merge's decision path of release 1.1 (+56.5 ps, unchanged).

6 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit
f8c3e9c with an empty build folder, beside the lock folder, on 22 December
2026. It rebuilt release 1.1 from synthesis to GDS (final DEF SHA-256
6e3d575a..., as in release 1.1), applied the ECO, wrote the hand-off views
of the ECO layout, and ran both configurations with the project's own
checks on each layout. The whole target took 1 hour 29 minutes on 8
threads. Both configurations gave SIGNOFF PASS, the own checks passed on
both layouts, and the run wrote the rows of ``wdp-eco`` into
``runs/signoff.csv`` (those of ``wdp`` came out unchanged). An earlier run
of the ECO configuration in a scratch checkout, before the release views
were updated, had failed only the rebuilt check (the views of release 1.1)
and the record check (no rows yet). The closing lines of both reports:

.. code-block:: text

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=47183 ... cell_area_um2=9829.2 wire_length_um=5.8023e+05 power_mw=217.45 period_ns=0.937 setup_slack_ns=0.056488 hold_slack_ns=0.009843 ...
    SIGNOFF PASS wdp: 29 passed; not applicable: frozen, antenna, levels, faults, record

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=47354 ... cell_area_um2=9838.4 wire_length_um=5.8131e+05 power_mw=217.48 period_ns=0.937 setup_slack_ns=0.054189 hold_slack_ns=0.009843 ...
    SIGNOFF PASS wdp-eco: 30 passed; not applicable: antenna, levels, faults, record

The table compares the two layouts of that run.

==============================  ==============  ==============
Figure                          Release 1.1     Release 1.2
==============================  ==============  ==============
Setup slack, SS                 +56.5 ps        +54.2 ps
Hold slack, SS / TT / FF        +27.3 / +16.3   +27.3 / +16.3
                                / +9.8 ps       / +9.8 ps
Placed cells                    59,342          59,410
Cell area                       9,829.2 um2     9,838.4 um2
Wire length                     580,230 um      581,312 um
Power                           217.45 mW       217.48 mW
IR drop                         2.652%          2.652%
Frozen check                    --              9 of 9 items
Equivalence with the            6 of 6 items    6 of 6 items,
synthesized RTL                                 patched RTL
==============================  ==============  ==============

The ECO layout also passed every other check of its configuration: the
bench with ``merge_pulse`` (12 of 12), coverage, mutants, simulation of
the final netlist (18 of 18), routing, LVS, DRC on 68 windows, IR drop,
the clocks, and the rebuilt check of the released views (5 of 5). Its
final DEF equals, byte for byte, that of the scratch checkout's ECO
(SHA-256 0f9a5bce...), so the stage repeats exactly at 8 threads.

7 Not checked
=============

* The DRC deck ran on 68 of the die's 336 windows, which the run draws.
  Whether they cover the two regions of new cells was not read.
* The trials of section 4.2 were timed on the ECO stage's own extraction,
  not signed off.
