=====================================
Release 2.2, the metal-only ECO
=====================================

1 Change
========

Release 2.2 adds the uncorrectable-error summary bits ``UE_SEEN`` to
``STATUS`` (bit 1 for channel 0, bit 9 for channel 1) and reads ``ID`` as
0x5744_0002 (Interface Specification, sections 10.6 and 10.7). It is built
on the routed release 2.0 layout with metal and via changes only, from the
spare groups that the layout has carried since release 1.3. ``rtl/``,
``tb/`` and ``model/`` stay at release 2.0, so that releases 2.0 and 2.1
rebuild exactly. The change stands as patches in ``eco/``, which ``make
eco-src`` applies to a copy under ``build/eco/src``:

=====================  ===============================================================
Patch                  Change
=====================  ===============================================================
``eco/rtl.patch``      ``wdp_regs``: the two ``ue_seen_q`` registers, their set and
                       clear, the STATUS read bits and the ID value
``eco/tb.patch``       the release 2.2 bench: the new ID and STATUS expectations and
                       the run ``ue_seen``
``eco/model.patch``    the reference model's ``UE_SEEN`` flag and its tests
=====================  ===============================================================

The derivative of release 2.1 does not take the change.

2 Patch
=======

``make eco-synth`` synthesizes the patched copy with the release 2.0
settings, and ``scripts/eco_patch.py`` (``make eco-patch``) compares that
netlist with the release 2.0 layout's netlist by random simulation from
matching register states (8 x 4,096 states, registers matched by name).
Of 14,460 registers in both, only ``u_regs.reg_rdata[0]``, ``[1]`` and
``[9]`` take new next-state functions, and ``u_regs.ue_seen_q[0]`` and
``[1]`` are new. The script then finds the existing nets that the patch
reads by their function of the address, transfer, write and reset
registers, the input of bit 0 whose tie to 1 removes the old ID bit, and
the inputs of bits 1 and 9 that force the register to 1 (the taps, of
which it takes the one of most release 2.0 setup slack from
``eco/tap_slacks.txt``, written by ``make eco-tap-slacks``). It maps each
gate onto the nearest free spare of its kind, joins each spare flop to the
nearest leaf net of the tree that clocks registers only, and checks the
patched netlist against the resynthesised one on the same random states
(0 mismatches on all 14,462 registers). Its output, ``eco/metal_patch.txt``,
is committed; the ECO's sign-off compares it with a fresh generation. The
patch is given cell by cell in the Design Plan, section 7.4.

The spares used, with their distance (x plus y) from the mean place of the
nets that they join, are listed below.

====================  ======================================  ==========
Group                 Cells used                              Distance
====================  ======================================  ==========
``spare_ch0_r3_c5``   buffer, AO22, flop, AND3, inverter,     0.5 to
                      NAND2                                   14.0 um
``spare_ch0_r3_c4``   AO22, AND3, NOR2, NAND2                 0 to 20.5 um
``spare_ch0_r3_c6``   flop, AND3, NOR2, inverter              0.8 to
                                                              15.5 um
``spare_ch1_r3_c0``   AND3                                    23.7 um
``spare_ch0_r2_c5``   AO22, AND3, inverter                    16.0 to
                                                              27.0 um
====================  ======================================  ==========

3 Trials
========

``flow/metal_eco.tcl`` (``make eco-layout``) copies the release 2.0 final
database (its DEF checked against sha256 9fd9dab0...), applies the patch
with the incremental global route open, removes the wires of the nets whose
pins changed, and routes them again by incremental global and detailed
route. The stock final report and the GDS merge follow. A trial takes
about 30 s at 8 threads. Each trial's incremental global route left no
GCell over capacity, and each detailed route ended with no violation (6
at the first iteration of trial 4, cleared at the second). The slacks
below are at SS on the flow's own extraction (``make eco-paths`` with the
ECO's ``6_final.spef``), before sign-off.

=====  ==============================================  =====  ======  ===========  ===========  ============
Trial  Change                                          Cells  Nets    rdata[1]     rdata[9]     Spare flops
                                                                      setup (ps)   setup (ps)   arrival
=====  ==============================================  =====  ======  ===========  ===========  ============
1      new terms ORed at the D pins of bits 1 and 9    17     40      -26.5        -15.3        not read
2      ORed at the tap of most slack                   17     40      +50.8        +12.4        not read
3      a spare buffer on the STATUS decode             18     41      +71.0        +70.6        -73.5 ps
4      clock leaves that clock registers only          18     41      +70.5        +71.9        +2.8, +10.2
=====  ==============================================  =====  ======  ===========  ===========  ============

Trial 1 missed setup at ``reg_rdata[1]``: the AO22x1 at the D pin added
83 ps behind a path that keeps 95.5 ps in release 2.0.

.. code-block:: text

    34.1 1059.7 ^ u_regs._3785_/Y (OAI21xp5_ASAP7_75t_L)
    83.1 1142.8 ^ spare_ch0_r3_c5_ao22/Y (AO22x1_ASAP7_75t_R)
     0.7 1143.5 ^ u_regs.reg_rdata[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
   -26.5   slack (VIOLATED)

Trial 2 took the term in at the input of most slack instead (225.9 ps for
bit 1 and 335.6 ps for bit 9 in release 2.0). Bit 9 then kept 12.4 ps,
because the STATUS decode ``u_regs._1142_`` is a NOR2xp33, which took
189.8 ps to drive three new loads 15 to 30 um away:

.. code-block:: text

    42.1  602.2 v rebuffer6034/Y (INVxp33_ASAP7_75t_R)
   189.8  792.0 ^ u_regs._2850_/Y (NOR2xp33_ASAP7_75t_R)
    95.9  887.9 ^ spare_ch0_r2_c5_and3/Y (AND3x1_ASAP7_75t_R)

Trial 3 put a spare buffer beside the decode for the new loads, which
brought both bits above 70 ps. Its second spare flop had joined
``clknet_leaf_29_clk``, the nearest leaf, which clocks ten clock gates and
so arrives a tree level early (73.5 ps before the mean register
arrival). Trial 4 takes the nearest leaf that clocks registers only
(``clknet_leaf_105_clk`` for channel 1, ``clknet_leaf_114_clk`` for
channel 0) and is the layout of this release.

4 Final layout
==============

4.1 Sign-off
------------

The ECO layout (trial 4) was signed off with ``make eco-signoff
SIGNOFF_ARGS=--record`` on the build of commit 895254b's sources with
eco/tb.patch and eco/model.patch as committed in dbfa652: SIGNOFF PASS
``wdp-metal-eco``, 30 checks passed (antenna, levels, faults and record not
applicable), all 14 goals met, in 19 min 39 s at ``-j 8``. The own checks
that follow it passed: the committed patch equals a fresh generation from
the resynthesised RTL, the GDS layer comparison passed, and release 2.0's
scan shift, reset, clock and design-figure checks passed on the ECO
netlist and layout. The run's figures are the ``wdp-metal-eco`` rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  rtl          7 of 7 items passed, 996 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS wdp-metal-eco: 30 passed; not applicable: antenna, levels, faults, record

The table sets the ECO against release 2.0's recorded run (build of
commit 0e24b0f). Power is taken on the workload run of each release's own
bench; the release 2.2 run is 9.2 ns longer (3,019.9 against 3,010.7 ns,
its extra register reads), which lowers the average power a little.

=================================  ===========  =============  =============
Figure                             Goal         Release 2.0    Release 2.2
=================================  ===========  =============  =============
Cells added, removed, resized,     0 each       (start)        0, 0, 0, 0
moved
Nets routed again                  at most 150  (start)        42 (plan: 41)
Period in ``func``                 833 ps       833 ps         833 ps
Setup slack at SS                  at least 0   +25.7 ps       +27.9 ps
Hold slack at SS and FF            at least 0   +21.4, +9.8    +21.4, +9.8
                                                ps             ps
Power at the workload              150 mW       146.0 mW       145.2 mW
Standard cells                     20.0 mW      19.2 mW        19.0 mW
Cell area                          9,600 um2    9,321.2 um2    9,321.2 um2
Static IR drop, worse rail         3% (21 mV)   2.13%          2.13%
                                                (14.9 mV)      (14.9 mV)
Signal wire                        reported     568,868 um     569,384 um
Placed cells                       reported     60,762         60,762
=================================  ===========  =============  =============

The worst setup and hold paths of the block are release 2.0's; the
change's own paths keep the slack of section 4.2. The hand-off views
(``make eco-handoff``, ``release/metal_eco``) passed the hand-off checks
at 833 ps: the models agree with the flat layout within 0.8 ps at SS and
0.43 ps at FF, and the LEF equals release 2.0's byte for byte.

4.2 New paths
-------------

The ends that the patch drives were timed one corner a session on the
sign-off extraction of the layout (``make eco-paths``), with the locked
uncertainty and derates in the functional mode.

==================================  =========  ========  =========  ========
End                                 SS setup   SS hold   FF setup   FF hold
                                    (ps)       (ps)      (ps)       (ps)
==================================  =========  ========  =========  ========
``spare_ch0_r3_c5_flop`` (ch0 bit)  187.8      161.2     525.8      71.6
``spare_ch0_r3_c6_flop`` (ch1 bit)  213.5      192.4     536.2      79.8
``u_regs.reg_rdata[0]``             75.5       136.4     448.5      57.6
``u_regs.reg_rdata[1]``             89.5       81.8      459.0      35.3
``u_regs.reg_rdata[9]``             91.3       115.7     472.4      44.0
==================================  =========  ========  =========  ========

The spare flops arrive 3.4 and 10.4 ps after the mean register arrival at
SS (372.5 and 379.5 against 369.1 ps), and 5.1 and 8.7 ps after it at FF
(216.0 and 219.5 against 210.9 ps). No path of the change needed more than
the choice of spares and taps.

4.3 Frozen layout and masks
---------------------------

Sign-off's frozen check holds the release 2.0 DEF for placement, base
layers, pins, pin order, outline and clock tree, with the two spare flops
excepted from the tree's sinks, and holds the grid's layers M8, M9, V7
and V8.

================  =========  ====================================================
Item              Result     Note
================  =========  ====================================================
placement         0 changes  every start cell in its place and orientation
base_layers       0 changes  the same cells in the same places, fill included
pins, pin_order   0 changes
outline           0 changes
clock_tree        0 changes  the two spare flops' new sinks allowed by the except
M8, M9, V7, V8    0 changes  the grid's layers
================  =========  ====================================================

Its figures: 0 cells added, removed, resized or moved, 42 nets routed
again (the stage routed the 41 of the plan; the router took one more).

``make gds-layers`` compares the release 2.0 GDS with the ECO's layer by
layer (``scripts/gds_layers.py``, an XOR of each layer's merged shapes).
Every base layer, pin and label layer and the grid's layers are unchanged,
and twelve metal and via layers changed. These are the mask list of the
change.

.. code-block:: text

   mask list: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   same mask, other shape count: M1
   gds_layers: PASS base, pin and grid layers unchanged, 12 metal and via layers changed (V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7)

M1 keeps its merged geometry with 19 more shapes; which wires add them
was not read. The check fails, as it must, on a copy of the release 2.0 GDS
with one cell moved by a site (base layers), and on one with an M8 shape
added (grid layer), and passes with M3 listed on one with an M3 shape
added (``make gds-layers-selftest``, 13 cases).

4.4 Global route
----------------

The incremental global route of the ECO left no GCell over capacity
(``make eco-grt-overflow``); its congestion report holds only the 4
markers of the release 2.0 route before it, which are not drawn. The
router's overflow by GCell of the released layouts is in the run record
Release 2.1, section 3.6.

.. image:: metal_eco_overflow.png
   :width: 60%

4.5 Picture
-----------

The picture shows the region x 60 to 132 um, y 86 to 128 um of the ECO
layout, with the used spare cells and the nets routed again highlighted
(``make eco-picture``).

.. image:: metal_eco.png
   :width: 100%

5 Bench
=======

The release 2.2 bench (``eco/tb.patch`` on a copy of the locked bench)
keeps every run of release 2.0, with the ID and the ``STATUS`` values that
the change touches, and adds the run ``ue_seen``. Its parts are listed
below.

=====================================================================  =================================
Part                                                                   Checks
=====================================================================  =================================
ID and UE_SEEN after the initial reset                                 ID 0x5744_0002, both bits 0
UE_SEEN in the quiet window, bits 0 and 8 read-only                    STATUS writes leave bits 0, 8
each uncorrectable event sets its own channel's UE_SEEN alone          ING_UE, DRN_UE, RD_UE, MRG_UE
corrected errors, poison, violations and stray data leave it clear     no other event sets a bit
UE_SEEN kept by reads and other writes, both cleared by one STATUS     clear rule
write
a reset clears UE_SEEN                                                 reset
a STATUS write beside an uncorrectable event wins                      clear beside an event, 162 trials
=====================================================================  =================================

Every check of the counters in every run also judges the channel's bit,
which the bench expects set by each uncorrectable event, stopped counter
or not. The stopped-counter rule is checked in the run ``regs``, after its
flood, for ING_UE and DRN_UE at 0xFFFF; RD_UE and MRG_UE are not run up to
0xFFFF, because stopping a counter takes 65,535 events (about 1 s of the
bench's 40 s).
On the release 2.2 RTL every run passes in the sign-off bench and the
gate-level runs (sign-off gatesim, 20 of 20 items), ``make
eco-bench-4state`` passes all ten runs in four states, and ``make
eco-model-test`` passes 105 model tests. On the release 2.0 RTL the
release 2.2 bench fails, as it must:

.. code-block:: text

   PART ID and UE_SEEN after the initial reset FAILED (1 mismatches)
   PART each uncorrectable event sets its own channel's UE_SEEN alone FAILED (18 mismatches)
   PART a STATUS write beside an uncorrectable event wins, as a counter write does FAILED (106 mismatches) (98 trials)
   BENCH FAIL (137 mismatches)

Sign-off's mutant check on the release 2.2 RTL caught 30 of 30 mutants
over all modules and 20 of 20 in control logic (2 more proved equivalent
each). Only one of them lies in the new logic (``write_strobe`` stuck at
1 in the STATUS clear, caught by the run ``errors``); the draw is the
sign-off tool's, and no further mutant of the new logic was run.

6 Not checked, open
===================

- Only one sign-off mutant falls in the new logic. Eleven hand-made faulty
  copies of ``wdp_regs`` (the bit's register, set term, read bits and ID)
  were run in the simulator, and each failed the release 2.2 bench; they
  are not kept as sign-off faults.
- The clear-beside-event sweep assumes that a read and a write started in
  the same cycle act on the registers in the same cycle, which the RTL
  does and the Interface Specification, section 10.1, does not state. A
  lone MRG_UE is reached only by breaking the issue-spacing rule, because
  a legal failing merge raises RD_UE first. The bench skips the bit while
  drain counts are uncertain and the bit is expected to be 0.
- No ATPG run was made for release 2.2. The two new flops are not in a
  scan chain, and the faults of the 18 spare cells (about 0.03% of the
  design's by pin count) are tested only through ``reg_rdata``.
- The own reset and clock checks leave the ``spare_*`` cells out by name,
  so the two new flops rest on sign-off's equivalence proof, the clock
  check and the gate-level bench runs.
- The mask list has twelve layers; a route kept below M5 would spare
  V4 to M7, and was not tried.
- M1 changed its shape count by 19 with the same merged geometry; which
  wires add these shapes was not read.
- The derivative of release 2.1 stays at release 2.0.
- As for release 2.0: DRC ran on 68 of 336 windows with the macros as
  black boxes, the register-file views are typical only, and glitch power
  is left out; 1,323 RTL compare points rest on random cycles.
