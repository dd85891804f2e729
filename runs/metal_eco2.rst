=======================================
Release 2.3, the second metal-only ECO
=======================================

1 Faults and change
===================

Release 2.3 mends three faults of release 2.2 in one metal-only ECO of the
routed release 2.2 layout. The table names each fault and the releases
that keep it.

=====================================  ==============================  =================
Fault                                  Cause                           Kept by releases
=====================================  ==============================  =================
A merge whose old burst was            ``event_poison`` of
uncorrectable counts ``MRG_POISON``    ``wdp_merge`` ignored           1.0 to 2.2 and
(Interface Specification, 6.4, 10.4)   ``stage_failed_q[5]``           the derivative 2.1
The documented ``UE_SEEN`` handler     a write to ``STATUS`` cleared   2.2
loses an event between its read and    both bits whatever the data
its write (10.6)
Block wires can run over the PHY       the view generator cut the      1.0 to 2.2 and
macros on M4 and M5 (Requirements,     M4 and M5 obstructions back     the derivative 2.1
Hard IP)                               144 nm from each supply strip
                                       and left the M5 pin rows open
=====================================  ==============================  =================

``rtl/``, ``tb/`` and ``model/`` stay at release 2.0. The release 2.3
change stands as patches in ``eco2/``, which ``make eco2-src`` applies after
those of ``eco/`` to a copy under ``build/eco2/src``.

=======================  ===============================================================
Patch                    Change
=======================  ===============================================================
``eco2/rtl.patch``       ``wdp_merge``: ``event_poison`` also needs ``!stage_failed_q[5]``;
                         ``wdp_regs``: a ``STATUS`` write clears bit 1 or 9 only where
                         ``reg_wdata`` has that bit set
``eco2/tb.patch``        runs ``poison_failed`` and ``status_handler``; the bench's
                         ``STATUS`` model and the ``ue_seen`` run write the bits they clear
``eco2/model.patch``     no ``MRG_POISON`` for a failed merge; ``STATUS`` write data
=======================  ===============================================================

The PHY abstract is written again by ``views/gen_phy_views.py``
(Integration Notes, section 3). The layouts of releases 2.0 to 2.2 were
routed against the old abstract, which the generator also writes to
``views/phy_dfi_dp_rel20.lef`` and which the base flow reads, so that they
rebuild unchanged.

2 Tests that fail before the mend
=================================

Each fault has a test that fails on release 2.2 and passes on release 2.3.
``make eco2-bench-before`` runs the two new bench runs on the release 2.3
bench with the release 2.2 RTL and passes only if each fails in a part; CI
runs it. The lines below are from its run of 24 December 2026.

.. code-block:: text

   MISMATCH cycle 226: ch0 failing merge of a poisoning write to slot 5: MRG_POISON reads 00000001, expected 0
   MISMATCH cycle 475: ch1 failing merge of a poisoning write to slot 5: MRG_POISON reads 00000001, expected 0
   PART failing merge of a poisoning write raises MRG_UE and no MRG_POISON on both channels FAILED (4 mismatches) (MERGE_ENTRIES 48)

   MISMATCH cycle 288: ch0 ING_UE, handler read at offset 1: STATUS read as 00000000, then 00000000 after the write-back, event lost
   MISMATCH cycle 854: ch0 DRN_UE, handler read at offset 1: STATUS read as 00000000, then 00000000 after the write-back, event lost
   PART read and write-back of STATUS beside each uncorrectable event on both channels FAILED (32 mismatches) (100 trials)
   PART STATUS bits 1 and 9 cleared only by a write of 1 to the bit FAILED (39 mismatches)

The handler sweep loses ING_UE and DRN_UE with the read started 1 to 4
cycles after the event's cause, and RD_UE and MRG_UE at 3 to 6, on both
channels (32 lines). The bench prints the first 40 mismatches; the full
logs are written under ``build/eco2/before_bench4``.

The abstract check (``make check-phy-abstract``) fails on the old abstract
with ten lines, four M4 regions with two bands each and the M5 regions
beside the strips and in both pin rows, and passes on the corrected one:

.. code-block:: text

   check-phy-abstract: FAIL M4 a 0.024 um wire with 0.024 um spacing fits in x 0.000-59.994 y 0.888-1.536, in 4 piece(s) off the pins, the first x 0.000-59.994 y 0.888-1.008
   check-phy-abstract: FAIL M5 a 0.024 um wire with 0.024 um spacing fits in x 0.000-59.994 y 29.370-29.970, in 293 piece(s) off the pins and strip footprints, the first x 0.000-59.994 y 29.370-29.490
   check-phy-abstract: FAIL views/phy_dfi_dp_rel20.lef: 10 fault(s)
   check-phy-abstract: PASS views/phy_dfi_dp.lef phy_dfi_dp: no minimum wire fits on M1, M2, M3, M4, M5 off the pins and strip footprints, and each of the 581 signal pins can be entered from the edge

The layout check (``make check-macro-wires``) fails on the released
release 2.0 and 2.2 DEFs, which have the same 147 shapes of 48 nets over
the macros, and passes on the release 2.3 DEF:

.. code-block:: text

   check-macro-wires: FAIL .../metal_eco/.../6_final.def: 147 shapes of 48 regular nets lie over u_phy0, u_phy1 off their own pins (M5 147); 147 of them in the OBS of views/phy_dfi_dp.lef, 0 clear of it; 1191 shapes on own pins
   check-macro-wires: PASS .../metal_eco2/.../6_final.def: no regular-net shape on M1 to M5 over u_phy0, u_phy1 besides 1197 on their own pins (63969 nets read)

All 147 shapes are V5 drops in the north pin rows (a via, its M5
enclosure and a patch each). 22 nets that do not reach the PHY drop there
between the pins, and 26 nets to DFI pins land on the pin, 10 of them
partly beyond its inner end. No wire of releases 2.0 and 2.2 used the bands
beside the strips. The release 2.1 derivative, rebuilt from this checkout
(its DEF 2593310c... as recorded), has 291 shapes of 92 nets over its
macros, two of them on M4 and one a V4 in a band beside a strip of
``u_phy1``. Both checks have self-tests of ten bad inputs each, which CI
runs.

Sign-off itself shows the fault once it reads the corrected abstract: its
routing check on the release 2.0 layout (``signoff run signoff/wdp.toml
--only routing,macros``, 24 December 2026) fails, while it passes on the
release 2.3 layout (section 4.1).

.. code-block:: text

   fail rules/Short/M5: 60 in .../routing/violations.txt: _0047_ and inst:u_phy0 at 80.892 31.007 um, ...
   fail rules/Metal_Spacing/M5: 2 in .../routing/violations.txt: inst:u_phy0 and net4371 at 50.700 30.563 um, ...
   fail rules/Lef58EolKeepOut/M5: 8 in .../routing/violations.txt: _0371_ and inst:u_phy1 at 157.176 31.039 um, ...
   fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: _0321_ and inst:u_phy1 at 142.529 29.004 um, ...
   fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: _0372_ and inst:u_phy1 at 142.556 29.052 um
   SIGNOFF FAIL wdp (not signed off): 1 passed; failed: routing

The M4 markers are wires just outside ``u_phy1``'s west edge, within the
spacing of the new M4 obstruction at the strip ends. The configurations of
releases 2.0, 2.1 and 2.2 read the corrected abstract too, so their full
sign-off fails this check, as their layouts keep the fault; the markers are
rows of ``signoff/pending``, and those runs end SIGNOFF OPEN
(``open_routing.rst``).

3 Patch and trials
==================

``scripts/eco2_patch.py`` (``make eco2-patch``) compares the netlist of the
patched RTL (``make eco2-synth``) with the release 2.2 layout's netlist by
random simulation from matching register states, the two release 2.2
spare flops taken as ``ue_seen_q``. Of 14,462 registers only
``event_poison`` of both channels and ``ue_seen_q[0]`` and ``[1]`` take new
next-state functions. It maps the change onto the nearest free spares,
checks the patched netlist against the resynthesized one (0 mismatches on
8 x 4,096 states) and appends the 48 nets over the macros
(``eco2/macro_nets.txt``, written by ``make eco2-macro-nets`` from the
release 2.2 DEF and the corrected abstract). The patch is given cell by
cell in the Design Plan, section 7.5.

``make eco2-layout`` reads the release 2.2 DEF (sha256 63d2c4a7...) with
the corrected abstract (``flow/eco2_start.tcl``), and ``flow/metal_eco.tcl``
applies the patch, removes the wires of the nets whose pins changed and of
the nets over the macros, and routes them again. Three trials were run.

=====  ==================================================  ===========  ==================================
Trial  Change                                              Router       Result
=====  ==================================================  ===========  ==================================
1      abstract open on M5 over the strips exactly; one    32 left      the grid's M5 over each strip
       AND3 between the failed flop and ``event_poison``                (394 nm wide) 7 nm from the OBS
2      M5 opening grown by the wide spacing (72 nm)        0            slew 343 ps at the AND3's A pin,
                                                                        limit 320 (sign-off, electrical)
3      a buffer beside each failed flop, the AND3 beside   0            this release
       ``event_poison``
=====  ==================================================  ===========  ==================================

In trial 1 the router ended with 32 metal spacing markers, between the
grid's own M5 over the strips (``DRCFILL``, 394 nm wide) and the new M5
obstruction, which abutted the strip footprint. The M5 spacing table asks
72 nm beside metal wider than 24 nm, so the opening now reaches 72 nm
beyond each strip, in which no signal wire fits beside the supply metal.
In trial 2 the AND3 of channel 1 stood between ``stage_failed_q[5]`` (x
205.8 um) and ``event_poison`` (x 145.0 um), so the NOR2xp33 of the old D
drove about 48 um of wire. Trial 3 puts a spare buffer beside each failed
flop and the AND3 near the NOR2, 8 spare cells in 8 groups, and is the
layout of this release. Its detailed route ended with no violation.

The incremental global route of trial 3 wrote no congestion report, since
the database read from DEF holds no markers and the route stored none, so
no overflow picture is drawn for it.

4 Final layout
==============

4.1 Sign-off
------------

The layout was signed off with ``make eco2-signoff SIGNOFF_ARGS=--record``
on the build of commit 590c0b2 (with the Interface Specification text of
the next commit): SIGNOFF PASS ``wdp-metal-eco2``, 30 checks passed
(antenna, levels, faults and record not applicable), all 14 goals met, in
about 22 minutes at ``-j 8``. The run's figures are the ``wdp-metal-eco2`` rows
of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  bench        15 of 15 items passed, 689 s
   PASS  rtl          7 of 7 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 1189 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS wdp-metal-eco2: 30 passed; not applicable: antenna, levels, faults, record

The own checks that follow it in the target passed: the committed patch
equals a fresh generation, the GDS layer comparison passed, no regular-net
shape lies over the macros, the abstract check passed. Release 2.0's scan
shift, reset and clock checks passed in that run, and its design-figure
check failed because the target did not build the release 2.0 placement
DEF that the check reads (``3_place.def`` was absent from the build). The
target now lists it, and ``make eco2-own-checks`` passed on the same
layout once it was written. ``make eco2-handoff-checks`` passed at 833 ps
(the models agree with the flat layout within 0.8 ps at SS), and the
block LEF equals release 2.0's byte for byte.

=================================  ===========  =============  =============
Figure                             Goal         Release 2.2    Release 2.3
=================================  ===========  =============  =============
Cells added, removed, resized,     0 each       (start)        0, 0, 0, 0
moved
Nets routed again                  at most 150  (start)        82 (plan: 74)
Period in ``func``                 833 ps       833 ps         833 ps
Setup slack at SS                  at least 0   +27.9 ps       +27.8 ps
Hold slack at SS and FF            at least 0   +21.4, +9.8    +21.7, +9.8
                                                ps             ps
Power at the workload              150 mW       145.2 mW       145.2 mW
Standard cells                     20.0 mW      19.0 mW        19.0 mW
Cell area                          9,600 um2    9,321.2 um2    9,321.2 um2
Static IR drop, worse rail         3% (21 mV)   2.13%          2.13%
                                                (14.9 mV)      (14.9 mV)
Signal wire                        reported     569,384 um     569,813 um
Mutants caught, all and control    85%, 70%     30/30, 20/20   30/30, 20/20
=================================  ===========  =============  =============

The router took eight nets beyond the 74 of the plan; which ones, and
whether they are those beside the macro edges of section 2, was not read. One sign-off mutant
falls in the new logic (``write_strobe`` stuck at 1 in the ``STATUS``
clear, caught by ``status_handler``); none lies in ``event_poison``. Three
copies of its line written outside the draw (the release 2.2 form, one
without the valid term, one with the failed term inverted) were each
caught by ``poison_failed``; they are not kept as sign-off faults.

4.2 New paths
-------------

The ends that the patch drives were timed one corner a session on the
sign-off extraction (``make eco2-paths``).

========================================  =========  ========  =========  ========
End                                       SS setup   SS hold   FF setup   FF hold
                                          (ps)       (ps)      (ps)       (ps)
========================================  =========  ========  =========  ========
``spare_ch0_r3_c5_flop`` (ch0 UE_SEEN)    63.0       161.6     456.1      71.9
``spare_ch0_r3_c6_flop`` (ch1 UE_SEEN)    79.5       169.9     460.3      75.5
``u_channel0.u_merge.event_poison``       264.3      115.0     546.8      47.1
``u_channel1.u_merge.event_poison``       258.9      171.1     553.4      72.8
========================================  =========  ========  =========  ========

The ``UE_SEEN`` flops lose 125 to 134 ps of setup against release 2.2
(187.8 and 213.5 ps), because the clear now passes the inverter, a NOR2
and the AO22 before the next-state NOR2. Their clock arrival is release
2.2's (+3.3 and +10.4 ps from the mean at SS).

4.3 Frozen layout and masks
---------------------------

Sign-off's frozen check holds the release 2.2 DEF for placement, base
layers, pins, pin order, outline and clock tree, and the grid's layers
M8, M9, V7 and V8, with no exception. ``make gds-layers`` against the
release 2.2 GDS gives the mask list of the change:

.. code-block:: text

   mask list: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   same mask, other shape count: M1
   gds_layers: PASS base, pin and grid layers unchanged, 12 metal and via layers changed (V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7)

M1 keeps its merged geometry with 7 more shapes, as in release 2.2; which
wires add them was not read.

4.4 Pictures
------------

The whole layout with the used spares of this release and the nets routed
again highlighted (``make eco2-picture``):

.. image:: metal_eco2.png
   :width: 100%

A stretch of the north pin row of ``u_phy0`` (x 78 to 88 um) in release 2.2
(top) and 2.3 (bottom), with the 48 nets of section 2 drawn on every layer
(``make eco2-macro-pictures``). In release 2.2 their V5 drops and M6
wires reach into the macro; in release 2.3 the M5 parts lie outside it and
only pin connections and M6 and M7 wires cross its edge.

.. image:: metal_eco2_macro.png
   :width: 100%

5 Bench and model
=================

The release 2.3 bench keeps every run of release 2.2 and adds the runs
below. The four-state bench (``make eco2-bench-4state``) runs all twelve
runs with the delivered ``MERGE_ENTRIES`` of 48 and again on a copy of the
RTL whose default is 16, since the sign-off bench may not override the
design's parameters. The sign-off bench runs at 48 only.

==================  ============================================================================
Run                 Checks
==================  ============================================================================
``poison_failed``   the fault's input on both channels: one pulse at +23 with ``merge_err``,
                    ``MRG_UE`` 1 and ``MRG_POISON`` 0 at +36; the same write with a good old
                    burst counts ``MRG_POISON``; a clean write counts none either way; a retry
                    of the failed slot with a good old burst counts it
``status_handler``  the handler beside ING_UE, DRN_UE, RD_UE and MRG_UE on both channels, read
                    started at every offset from -2 to 10 cycles (2 to 12 for MRG_UE), 100
                    trials; write-1-to-clear of each bit, with other data bits, reads, pending
                    writes and idle cycles leaving them
==================  ============================================================================

On release 2.3, the sign-off bench passed 15 of 15 items, the four-state
bench all twelve runs at both sizes, the gate-level runs 24 of 24 items,
and ``make eco2-model-test`` 112 model tests; the new model tests fail on
the release 2.2 model (12 failures).

6 Not checked, open
===================

- ``FIRST_ERR`` cannot show the first fault: MRG_UE (code 7) reaches the
  log in the same cycle as MRG_POISON did (code 8), and the lower code
  wins. The counter checks catch it.
- The handler sweep tests only the fastest write-back (3 cycles after the
  read starts), with one channel active at a time.
- ``ID`` stays 0x5744_0002, so software cannot tell release 2.3 from 2.2;
  a handler that writes back the value it read serves both (Interface
  Specification, section 10.7).
- The abstract's pin channels rest on a design rule width of 24 nm on the
  pin rows' obstructions, which assumes that the PHY's own metal beside its
  pins is of minimum width; the PHY's layout is not available to confirm
  it. The abstract check uses the plain minimum spacing, with no end-of-line
  or corner rules.
- The wire check reads regular wiring on M1 to M5 and the vias between
  them; V5 cuts over the macros and wires in the halo are not judged.
- No ATPG run was made; the eight new cells are combinational, and the
  scan chains are release 2.2's.
- The mask list was not minimized; a route kept below M5 was not tried.
- The derivative of release 2.1 keeps all three faults (92 nets over its
  macros, section 2), and its sign-off configuration, like those of
  releases 2.0 and 2.2, ends SIGNOFF OPEN on sign-off's routing check with
  the corrected abstract, each rule a row of ``signoff/pending``
  (``open_routing.rst``).
- As for release 2.2: DRC ran on 68 of 336 windows with the macros as black
  boxes, the register-file views are typical only, glitch power is left
  out, and 1,321 RTL compare points rest on random cycles.
