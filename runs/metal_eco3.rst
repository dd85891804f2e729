==================================================
Release 2.4, the metal-only ECO of the derivative
==================================================

1 Faults and change
===================

Release 2.4 mends the two faults of release 2.3's record that the compact
derivative of release 2.1 keeps, in one metal-only ECO of the routed
release 2.1 layout. The table names each fault and its cause.

=====================================  ==============================  ==================
Fault                                  Cause                           Kept by releases
=====================================  ==============================  ==================
A merge whose old burst was            ``event_poison`` of             1.0 to 2.2, and
uncorrectable counts ``MRG_POISON``    ``wdp_merge`` ignored           2.1
(Interface Specification, 6.4, 10.4)   ``stage_failed_q[5]``
Block wires run over the PHY macros    the layout was routed against   1.0 to 2.2, and
on M5, and on M4 in the derivative     the old PHY abstract, which     2.1
(Requirements, Hard IP)                left M4 and M5 open over the
                                       macro
=====================================  ==============================  ==================

``rtl/``, ``tb/`` and ``model/`` stay at release 2.0, from which release
2.1 was built. The release 2.4 change stands as patches in ``eco3/``,
which ``make eco3-src`` applies to a copy under ``build/eco3/src``. The
``UE_SEEN`` bits and the ``ID`` value of releases 2.2 and 2.3 are not
part of it.

=======================  ===============================================================
Patch                    Change
=======================  ===============================================================
``eco3/rtl.patch``       ``wdp_merge``: ``event_poison`` also needs ``!stage_failed_q[5]``
``eco3/tb.patch``        run ``poison_failed``, release 2.3's run on the release 2.0
                         bench; ``+merge_entries`` checks ``PARAMS``
``eco3/model.patch``     no ``MRG_POISON`` for a failed merge, with its model test
=======================  ===============================================================

2 Tests that fail before the mend
=================================

``make eco3-bench-before`` runs ``poison_failed`` on the release 2.4 bench
with the release 2.1 RTL, at 48 tracker entries and on a copy whose
default is 16, and passes only if it fails in a part at both; CI runs it.
The lines below are from its run of 24 December 2026 (48 entries; the run
at 16 gave the same four lines).

.. code-block:: text

   MISMATCH cycle 226: ch0 failing merge of a poisoning write to slot 5: MRG_POISON reads 00000001, expected 0
   MISMATCH cycle 264: register 17 (ch0 MRG_POISON) reads 00000001, expected 00000000
   MISMATCH cycle 469: ch1 failing merge of a poisoning write to slot 5: MRG_POISON reads 00000001, expected 0
   MISMATCH cycle 507: register 27 (ch1 MRG_POISON) reads 00000001, expected 00000000
   PART failing merge of a poisoning write raises MRG_UE and no MRG_POISON on both channels FAILED (4 mismatches) (MERGE_ENTRIES 48)

The other three parts of the run (a passing merge of the same write, a
clean write, a retry of the failed slot) pass on release 2.1, as they
must. With the RTL patch applied to the same copy, the target failed
("poison_failed passes on the release 2.1 RTL with 48 entries", and with
16), which shows that it can fail.

The wire check (``make eco3-macro-nets``, which writes
``eco3/macro_nets.txt``) fails on the release 2.1 DEF, rebuilt from this
checkout (2593310c... as recorded), and passes on the release 2.4 DEF:

.. code-block:: text

   check-macro-wires: FAIL .../compact/.../6_final.def: 291 shapes of 92 regular nets lie over u_phy0, u_phy1 off their own pins (M4 2, M5 290, V4 1); 291 of them in the OBS of views/phy_dfi_dp.lef, 0 clear of it; 1178 shapes on own pins
   check-macro-wires: PASS .../metal_eco3/.../6_final.def: no regular-net shape on M1 to M5 over u_phy0, u_phy1 besides 1185 on their own pins (64006 nets read)

Sign-off's routing check, which reads the corrected abstract, fails on
the release 2.1 layout under its own configuration (``signoff run
signoff/wdp_compact.toml --only routing,macros``, 24 December 2026):

.. code-block:: text

   fail rules/Lef58EolKeepOut/M5: 23 in .../routing/violations.txt: _0019_ and inst:u_phy0 at 50.616 31.039 um, ...
   fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_phy0 and net5231 at 18.113 3.372 um, inst:u_phy0 and net8388 at 18.113 2.028 um
   fail rules/Metal_Spacing/M5: 15 in .../routing/violations.txt: inst:u_phy0 and net5244 at 46.332 30.563 um, ...
   fail rules/Short/M4: 1 in .../routing/violations.txt: _0319_ and inst:u_phy1 at 112.793 29.052 um
   fail rules/Short/M5: 115 in .../routing/violations.txt: _0019_ and inst:u_phy0 at 50.604 31.039 um, ...
   SIGNOFF FAIL wdp-compact (not signed off): 1 passed; failed: routing; ...

3 Patch and layout
==================

``scripts/eco3_patch.py`` (``make eco3-patch``) compares the netlist of the
patched RTL (``make eco3-synth``) with the release 2.1 layout's netlist by
random simulation from matching register states. Of 14,460 registers only
``event_poison`` of both channels takes a new next-state function. It maps
the change onto the nearest free spares of the release 2.1 spare list,
checks the patched netlist against the resynthesized one (0 mismatches on
8 x 4,096 states) and appends the 92 nets over the macros. The patch is
given cell by cell in the Design Plan, section 7.6: a buffer beside each
``stage_failed_q[5]`` and an AND3 near each ``event_poison``, in four
groups, as in release 2.3.

``make eco3-layout`` reads the release 2.1 DEF (sha256 2593310c...) with
the corrected abstract (``flow/eco3_start.tcl``), and ``flow/metal_eco.tcl``
applies the patch, removes the wires of the nets whose pins changed and of
the nets over the macros, and routes them again. One layout was run. Its
detailed route had one marker after the first two optimization passes and
none after the third, and the layout's report lists 104 nets routed
again, the plan's count. The layout was judged by a full sign-off of
commit 79f2ca8 before its views were committed, which failed only on
those views (``rebuilt``) and on the missing record, with the figures of
section 4.1.

4 Final layout
==============

4.1 Sign-off
------------

The layout was signed off with ``make eco3-signoff SIGNOFF_ARGS=--record``
on the build of commit dc73d7b: SIGNOFF PASS ``wdp-metal-eco3``, 30 checks
passed (antenna, levels, faults and record not applicable), all
15 goals met, in 26 minutes at ``-j 8``. The run's figures are the
``wdp-metal-eco3`` rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  bench        13 of 13 items passed, 210 s
   PASS  routing      6 of 6 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 1109 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF PASS wdp-metal-eco3: 30 passed; not applicable: antenna, levels, faults, record

The own checks that follow it in the target passed: the committed patch
equals a fresh generation, the GDS layer comparison passed, no regular-net
shape lies over the macros, the abstract check passed, and the
derivative's scan shift, reset, clock and design-figure checks passed on
the ECO layout. ``make eco3-handoff-checks`` passed at 833 ps (the models
agree with the flat layout within 0.8 ps at SS and 0.4 ps at FF), and the
block LEF equals release 2.1's byte for byte.

The table compares the figures with release 2.1's recorded run (the
``wdp-compact`` rows).

=================================  ===========  =============  =============
Figure                             Goal         Release 2.1    Release 2.4
=================================  ===========  =============  =============
Cells added, removed, resized,     0 each       (start)        0, 0, 0, 0
moved
Nets routed again                  at most 150  (start)        113 (plan: 104)
Die area                           26,700 um2   26,579.7 um2   26,579.7 um2
Period in ``func``                 833 ps       833 ps         833 ps
Setup slack at SS                  at least 0   +24.9 ps       +24.9 ps
Hold slack at SS and FF            at least 0   +31.0, +11.1   +31.0, +11.1
                                                ps             ps
Power at the workload              150 mW       146.4 mW       146.4 mW
Standard cells                     20.0 mW      19.6 mW        19.6 mW
Cell area                          9,600 um2    9,311.7 um2    9,311.7 um2
Static IR drop, worse rail         3% (21 mV)   2.01%          2.01%
                                                (14.1 mV)      (14.1 mV)
Signal wire                        reported     561,840 um     561,957 um
Mutants caught, all and control    85%, 70%     30/30, 20/20   30/30, 20/20
=================================  ===========  =============  =============

Sign-off counts 113 nets whose wiring changed, 9 beyond the 104 of the
plan. A comparison of the two DEFs' net sections names them: ``_0332_``,
``net10146`` and ``net5231``, which the release 2.1 routing check marks
beside the macros (section 2), and ``net10146``'s neighbours ``net12148``,
``net7035``, ``u_channel1.u_merge._01937_``, ``u_channel1.u_merge._01995_``,
``u_channel1.u_queue._02776_`` and the clock net
``clknet_0_u_channel1_u_transcode__0838__clone_12``, which the router moved
beside the rerouted nets. Sign-off's clock-tree, slack and clock checks
passed with that clock wire moved.

4.2 New paths
-------------

The two ``event_poison`` flops were timed one corner a session on the
sign-off extraction (``make eco3-paths``).

========================================  =========  ========  =========  ========
End                                       SS setup   SS hold   FF setup   FF hold
                                          (ps)       (ps)      (ps)       (ps)
========================================  =========  ========  =========  ========
``u_channel0.u_merge.event_poison``       257.3      90.6      551.0      37.7
``u_channel1.u_merge.event_poison``       92.5       106.2     485.6      43.2
========================================  =========  ========  =========  ========

The worst setup path of channel 1 starts at ``u_channel1.reset_merge_q``
and passes the old D's NOR2xp33 (106.5 ps, with the wire to the AND3) and
the spare AND3 (55.4 ps) before the flop. The flops' clock arrival is
release 2.1's.

4.3 Frozen layout and masks
---------------------------

Sign-off's frozen check holds the release 2.1 DEF for placement, base
layers, pins, pin order, outline and clock tree, and the grid's layers
M8, M9, V7 and V8, with no exception. ``make gds-layers`` against the
release 2.1 GDS gives the mask list of the change:

.. code-block:: text

   mask list: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   same mask, other shape count: M1
   gds_layers: PASS base, pin and grid layers unchanged, 12 metal and via layers changed (V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7)

M1 keeps its merged geometry with 3 more shapes; which wires add them was
not read.

4.4 Pictures
------------

The whole layout with the used spares and the nets routed again
highlighted (``make eco3-picture``):

.. image:: metal_eco3.png
   :width: 100%

The north-west corner of ``u_phy1`` (x 112 to 122 um, y 28.6 to 31.6 um)
in release 2.1 (top) and 2.4 (bottom), with the 92 nets of section 2
drawn on every layer (``make eco3-macro-pictures``). In release 2.1 their
M5 wires and V5 drops reach into the macro's pin row, and net ``_0319_``
runs on M4 along the macro's west end; in release 2.4 only pin
connections and wires on M6 and M7 cross the macro's edge.

.. image:: metal_eco3_macro.png
   :width: 100%

5 Bench and model
=================

The release 2.4 bench keeps every run of release 2.0 and adds
``poison_failed``: the fault's input on both channels (one pulse at +23
with ``merge_err``, ``MRG_UE`` 1 and ``MRG_POISON`` 0 at +36), the same
write with a good old burst, which counts ``MRG_POISON``, a clean write,
which counts none either way, and a retry of the failed slot with a good
old burst, which counts it. The four-state bench (``make
eco3-bench-4state``) runs all ten runs at the delivered ``MERGE_ENTRIES`` of
48 and again on a copy of the RTL whose default is 16, which
``+merge_entries=16`` holds to ``PARAMS``; the sign-off bench runs at 48
only. ``make eco3-model-test`` passed 96 model tests; the new model test
fails on the release 2.0 model.

On release 2.4 the sign-off bench passed 13 of 13 items and the
gate-level runs 20 of 20 items.

6 Not checked, open
===================

- No sign-off mutant falls on the changed term; the failing run of
  section 2 is the only evidence that the bench sees it.
- ``FIRST_ERR`` cannot show the fault: MRG_UE (code 7) reaches the log in
  the same cycle as MRG_POISON did (code 8), and the lower code wins. The
  counter checks catch it.
- ``ID`` stays 0x5744_0001, so software cannot tell release 2.4 from 2.1.
- The abstract's pin channels assume minimum-width PHY metal beside the
  pins, and the abstract check uses plain minimum spacing (run record
  Release 2.3, section 6). The wire check reads regular wiring on M1 to M5
  and the vias between them; V5 cuts over the macros and wires in the halo
  are not judged.
- No ATPG run was made; the four new cells are combinational, and the scan
  chains are release 2.1's.
- The mask list was not minimized; a route kept below M5 was not tried.
- The configuration of release 2.1 (``signoff/wdp_compact.toml``) reads the
  corrected abstract and fails the routing check on its layout (section
  2), as do those of releases 2.0 and 2.2; the markers are rows of
  ``signoff/pending``, and those runs end SIGNOFF OPEN
  (``open_routing.rst``).
- As for release 2.1: DRC ran on 56 of 280 windows with the macros as
  black boxes, the register-file views are typical only, glitch power is
  left out, and 1,320 RTL compare points rest on random cycles.
