======================================================
Routing misses of the release 2.0, 2.1 and 2.2 layouts
======================================================

1 What is open
==============

The layouts of releases 2.0, 2.1 and 2.2 were routed against the release
2.0 PHY abstract (``views/phy_dfi_dp_rel20.lef``), which left M4 and M5
open over the PHY macros. Sign-off reads the corrected abstract
(``views/phy_dfi_dp.lef``, Integration Notes, section 3) for every
configuration, so its routing check marks the block wires that these
layouts keep over ``u_phy0`` and ``u_phy1``. No other check fails on
them.

These layouts are not changed: release 2.3 is a metal-only ECO of the
release 2.2 layout, itself one of the release 2.0 layout, and release 2.4
one of the release 2.1 layout; each ECO checks its start DEF by its
sha256, and the releases must rebuild byte for byte. Routing them again
would give other layouts, not the released ones. The routing items are
therefore misses of releases 2.0, 2.1 and 2.2, listed one row per rule
with its count in ``signoff/pending``, and their sign-off ends SIGNOFF
OPEN. The chip takes release 2.3 or 2.4, whose layouts have no block wire
over the macros on M1 to M5 besides pin connections and whose sign-off
ends SIGNOFF PASS. No limit, goal or check was changed.

2 Runs
======

All runs were made on 25 December 2026 in one checkout whose build
folder was empty at the start, at 8 sign-off threads; only documents
changed in it beside the runs. The five layouts rebuilt byte for
byte as released (final DEFs 9fd9dab0... for release 2.0, 2593310c... for
2.1, 63d2c4a7... for 2.2, cba9745d... for 2.3 and 864221ee... for 2.4).

First, on commit 8ff4054 (the pending list without these rows), ``make
signoff``, ``make LAYOUT=compact signoff`` and ``make eco-signoff`` each
ended SIGNOFF FAIL with routing the only failed check:

.. code-block:: text

   SIGNOFF FAIL wdp (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL wdp-compact (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL wdp-metal-eco (not signed off): 30 passed; failed: routing; not applicable: antenna, levels, faults

Then, on the files of commit 21a77aa, which adds the rows, all five configurations
were signed off again with their own make targets (the verdicts are in
section 3). Every own check passed in each run. The verdict lines:

.. code-block:: text

   SIGNOFF OPEN wdp (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN wdp-compact (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, levels, faults
   SIGNOFF OPEN wdp-metal-eco (not signed off): 30 passed; open: routing; not applicable: antenna, levels, faults
   SIGNOFF PASS wdp-metal-eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS wdp-metal-eco3: 31 passed; not applicable: antenna, levels, faults

``make check-macro-wires MACRO_WIRES_DEF=...`` on the same builds:

.. code-block:: text

   check-macro-wires: FAIL .../flow/.../6_final.def: 147 shapes of 48 regular nets lie over u_phy0, u_phy1 off their own pins (M5 147); 147 of them in the OBS of .../views/phy_dfi_dp.lef, 0 clear of it; 1191 shapes on own pins
   check-macro-wires: FAIL .../metal_eco/.../6_final.def: 147 shapes of 48 regular nets lie over u_phy0, u_phy1 off their own pins (M5 147); 147 of them in the OBS of .../views/phy_dfi_dp.lef, 0 clear of it; 1191 shapes on own pins
   check-macro-wires: FAIL .../compact/.../6_final.def: 291 shapes of 92 regular nets lie over u_phy0, u_phy1 off their own pins (M4 2, M5 290, V4 1); 291 of them in the OBS of .../views/phy_dfi_dp.lef, 0 clear of it; 1178 shapes on own pins

3 Verdicts and markers
======================

=================================  ========================  ==============  =========================================
Configuration                      Command                   Verdict         Routing markers (rows of signoff/pending)
=================================  ========================  ==============  =========================================
``wdp``, release 2.0               ``make signoff``          SIGNOFF OPEN    Short/M5 60, Metal_Spacing/M5 2,
                                                                             Lef58EolKeepOut/M5 8, Metal_Spacing/M4 3,
                                                                             Lef58SpacingEndOfLine/M4 1 (74)
``wdp-compact``, release 2.1       ``make LAYOUT=compact     SIGNOFF OPEN    Short/M5 115, Short/M4 1,
                                   signoff``                                 Metal_Spacing/M5 15, Metal_Spacing/M4 2,
                                                                             Lef58EolKeepOut/M5 23 (156)
``wdp-metal-eco``, release 2.2     ``make eco-signoff``      SIGNOFF OPEN    as release 2.0 (74)
``wdp-metal-eco2``, release 2.3    ``make eco2-signoff``     SIGNOFF PASS    none
``wdp-metal-eco3``, release 2.4    ``make eco3-signoff``     SIGNOFF PASS    none
=================================  ========================  ==============  =========================================

The lines of the release 2.0 run (paths shortened, reasons cut):

.. code-block:: text

   OPEN  routing      5 of 10 items passed, 1256 s
           fail rules/Lef58EolKeepOut/M5: 8 in .../signoff/wdp/routing/violations.txt: _0371_ and inst:u_phy1 at 157.176 31.039 um, ... [open: 8 markers on the release 2.0 layout ...]
           fail rules/Lef58SpacingEndOfLine/M4: 1 in .../signoff/wdp/routing/violations.txt: _0372_ and inst:u_phy1 at 142.556 29.052 um [open: ...]
           fail rules/Metal_Spacing/M4: 3 in .../signoff/wdp/routing/violations.txt: _0321_ and inst:u_phy1 at 142.529 29.004 um, ... [open: ...]
           fail rules/Metal_Spacing/M5: 2 in .../signoff/wdp/routing/violations.txt: inst:u_phy0 and net4371 at 50.700 30.563 um, ... [open: ...]
           fail rules/Short/M5: 60 in .../signoff/wdp/routing/violations.txt: _0047_ and inst:u_phy0 at 80.892 31.007 um, ... [open: ...]
   SIGNOFF OPEN wdp (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, levels, faults

The other figures of releases 2.0, 2.1 and 2.2 did not move: each run's
record check passed against ``runs/signoff.csv``.

4 What stays open
=================

- Releases 2.0, 2.1 and 2.2 cannot reach SIGNOFF PASS under the corrected
  abstract, and a run with ``--release``, under which nothing may be open,
  fails on them. Their release runs at their tags (``runs/release.rst``)
  read the abstract of that time, from before the correction of release
  2.3.
- The rows stand as long as those configurations stay in the tree, which
  they do because releases 2.3 and 2.4 are built on their layouts.
