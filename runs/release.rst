========
Releases
========

1 Release 2.4
=============

Release 2.4 is the commit tagged ``v2.4`` (commit ddd145a): the metal-only
ECO of the release 2.1 compact derivative, which the same checkout builds
from the release 2.0 synthesis. In a fresh clone of that commit beside the
lock folder, with an empty build folder, on 24 December 2026 (8 layout
threads, sign-off ``-j 8``), ``make eco3-signoff SIGNOFF_ARGS=--release``
built synthesis, the synthesis of the release 2.4 RTL, the release 2.1
layout (its final DEF checked by its sha256, 2593310c...), the release 2.4
ECO and its hand-off views, and ran the sign-off and the own checks in
30.7 minutes:

.. code-block:: text

   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wdp-metal-eco3: 31 passed; not applicable: antenna, levels, faults
   eco3-patch-check: the committed patch is the generated one
   gds_layers: PASS base, pin and grid layers unchanged, 12 metal and via layers changed (V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7)
   check-macro-wires: PASS .../metal_eco3/.../6_final.def: no regular-net shape on M1 to M5 over u_phy0, u_phy1 besides 1185 on their own pins (64006 nets read)
   check-phy-abstract: PASS views/phy_dfi_dp.lef phy_dfi_dp: no minimum wire fits on M1, M2, M3, M4, M5 off the pins and strip footprints, and each of the 581 signal pins can be entered from the edge
   own checks: all passed

``make eco3-handoff-checks`` passed in the same clone. The release 2.4
final DEF (864221ee...), database (f1bb13b4...) and GDS (5afafda3...)
equal those of the recorded build (run record Release 2.4, section 4.1),
and so do all 15 hand-off views. The manifest of release 2.4:

=====================  =========  ================================================================
File                   Bytes      SHA-256
=====================  =========  ================================================================
``phy_dfi_dp.lef``     118390     c3191abff58c6852763fd3d1f561aa95cf921ec6236410b201098a0c8ce22084
``phy_dfi_dp_ff.lib``  9477       3e282d949817b3e6c0930dffa7a81a85993d5c7ac014735f42365ad9d0b3b762
``phy_dfi_dp_ss.lib``  9540       f41357f78750bf6e35200abb3a209f1e6c1d517b910b680ffd10342a246de951
``phy_dfi_dp_tt.lib``  9517       02e9352982449d4bb9bfd061938d06d8779858631115bccfb89921f170ce65a6
``pin_order.txt``      35629      81656681d07fe9a0f9757d6525862fd08b2a697f43fb8868ae6103d243df2b32
``spare_cells.txt``    46115      b3652864bdab1d46902629b770fd6f2970d483701e42a61cf9e6c279a9c5ebf6
``wdp.gds``            95555700   5afafda3cb4f4a63cdffc558cb248ffa18c75ad174b165ae79303baa4572f240
``wdp.lef``            322496     5941666b9b1b74d677e251b5d597a43c6632ab4e682305e8557ed6064f1617ea
``wdp.spef``           80599331   984a5e75f18516d7e65c8b7944db5e0a6db550197dba5d9b7f22eb9ae9627c7a
``wdp.v``              13040069   beaff199758c6a72d532ce15c76ef519e9cd8ff66e5354ee64efe7ef93849b8d
``wdp_ff.lib``         3978322    07d1f976bd7a45c7c47486afe6ecedc59732f7fbb0467fd6fea7273c08a0ffd4
``wdp_func.sdc``       667284     db982894d753e87e82328e4d72c7e169aa767f3371e3db982a236439f7610fee
``wdp_shift.sdc``      667286     e49ebbdd743cec8dc43141a3624c55a8b2e21db81b89c9f1803305663ec0fcf4
``wdp_ss.lib``         3923196    73e6fdd2a11382e5df03bb4822be96329210d3381f9f3941f55595ec44cb5d07
``wdp_tt.lib``         4040277    2b365e6c8acaeef54ad78f4a754d98e3b3f5d11af1f3b6923117dcb45f3473ca
=====================  =========  ================================================================

CI (``.ci/run`` on a clean clone with an empty home folder) passed on the
tagged commit in 14 min 49 s.


2 Release 2.3
=============

Release 2.3 is the commit tagged ``v2.3`` (commit 4ef9b35): the metal-only
ECO of the release 2.2 layout, which the same checkout builds from release
2.0 through release 2.2. In a fresh clone beside the lock folder, with an
empty build folder, on 24 December 2026 (8 layout threads, sign-off ``-j
8``), ``make eco2-signoff SIGNOFF_ARGS=--release`` was first run at commit
c818166. It built synthesis, the release 2.0 layout from the release 2.0
abstract, the release 2.2 ECO and the release 2.3 ECO (each start DEF
checked by its sha256) and its hand-off views, and ended SIGNOFF PASS
``wdp-metal-eco2`` (31 passed, record 20 of 20) in 26.8 minutes, with every
own check passing but the GDS layer comparison, which failed because the
target had not built the release 2.2 GDS that it reads. Commit 4ef9b35
adds that prerequisite and nothing else, and the same target was run again
at the tag in the same build folder (24.1 minutes), which built that GDS
and ran the sign-off and every own check again:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 183 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wdp-metal-eco2: 31 passed; not applicable: antenna, levels, faults
   eco2-patch-check: the committed patch is the generated one
   gds_layers: PASS base, pin and grid layers unchanged, 12 metal and via layers changed (V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7)
   check-macro-wires: PASS .../metal_eco2/.../6_final.def: no regular-net shape on M1 to M5 over u_phy0, u_phy1 besides 1197 on their own pins (63969 nets read)
   check-phy-abstract: PASS views/phy_dfi_dp.lef phy_dfi_dp: no minimum wire fits on M1, M2, M3, M4, M5 off the pins and strip footprints, and each of the 581 signal pins can be entered from the edge
   own checks: all passed

``make eco2-handoff-checks`` passed on the views of the first run. The
release 2.0 final DEF (9fd9dab0...), the release 2.2 final DEF
(63d2c4a7...) and the release 2.3 final DEF (cba9745d...), database
(41be3a28...) and GDS (f8755c6c...) equal those of the recorded build
(run record Release 2.3, section 4.1), and so do all 15 hand-off views.
The release 2.1 derivative, rebuilt in the recorded build folder from this
checkout, gave its released DEF (2593310c...). The manifest of release 2.3:

=====================  =========  ================================================================
File                   Bytes      SHA-256
=====================  =========  ================================================================
``phy_dfi_dp.lef``     118390     c3191abff58c6852763fd3d1f561aa95cf921ec6236410b201098a0c8ce22084
``phy_dfi_dp_ff.lib``  9477       3e282d949817b3e6c0930dffa7a81a85993d5c7ac014735f42365ad9d0b3b762
``phy_dfi_dp_ss.lib``  9540       f41357f78750bf6e35200abb3a209f1e6c1d517b910b680ffd10342a246de951
``phy_dfi_dp_tt.lib``  9517       02e9352982449d4bb9bfd061938d06d8779858631115bccfb89921f170ce65a6
``pin_order.txt``      35621      44d76db7d08a97abefd351a04b32025da8bf56dda42318793901d5cc78e6b151
``spare_cells.txt``    46115      b3193b1f86a961f40b51b9bdb94f906308e9aaefa6215d02719185c4cdbeadc0
``wdp.gds``            102737664  f8755c6c1a7cdb053ce30c51473fdf5f5698c6396b1e2d722e3fe30291f26a5f
``wdp.lef``            323457     d8c3faaf0e3e000e6541b424bc7fa1bd5d3348a1855231869bcddb3a37464f6f
``wdp.spef``           79295364   b5971b4135a520dbfe3b005035f46dcb5c86be506aaef3f0fb5402a205ae31e0
``wdp.v``              13052977   53b411771f37420fa1a968dbfedf00e695875d9fc3035239ff654f8f9e1ed201
``wdp_ff.lib``         3977676    25bf6a6fea27ee55ae776601ab7bfd812cb53403c9718d6fd5f30f4e711275b9
``wdp_func.sdc``       633468     5711db33bdb7b9af32ac9a968ff453d9f54fa07979fcea94911c73f478ce01dc
``wdp_shift.sdc``      633470     d1e7d70064b71d3150375fb19260603793d6082511dfbb7d329557772750f783
``wdp_ss.lib``         3948063    dfed6d0ba9d9ddac609d0164d22a0d742a791df06fd950184e4048cbd8d6f553
``wdp_tt.lib``         4017637    9780903fd8c3933a8db4ba3724d02b43830d2633dd25f5d05fe9c073861a71a9
=====================  =========  ================================================================

CI (``.ci/run`` on a clean clone with an empty home folder) passed on
commit c818166 in 11 min 28 s; the tag differs from it only in the
prerequisite above.


3 Release 2.2
=============

Release 2.2 is the commit tagged ``v2.2`` (commit 127a4fe): release 2.0,
its compact derivative and the metal-only ECO of release 2.0, built from
one checkout. In a fresh clone of that commit beside the lock folder, with
an empty build folder, on 23 December 2026 (8 layout threads, sign-off
``-j 6`` each), ``make synth`` ran first, and then ``make signoff
SIGNOFF_ARGS=--release`` (``wdp``), ``make LAYOUT=compact signoff
SIGNOFF_ARGS=--release`` (``wdp-compact``) and, once the release 2.0 GDS
was written, ``make eco-signoff SIGNOFF_ARGS=--release``
(``wdp-metal-eco``) ran side by side. Their wall times were 1,916 s,
1,798 s and 2,127 s (the last counted from the start of the run), 2,139 s
(35.7 minutes) for the whole run. All three verdicts are SIGNOFF PASS
under the release bars, and every own check passed:

.. code-block:: text

   SIGNOFF PASS wdp: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: all passed
   SIGNOFF PASS wdp-compact: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: all passed
   PASS  frozen       11 of 11 items passed, 196 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wdp-metal-eco: 31 passed; not applicable: antenna, levels, faults
   eco-patch-check: the committed patch is the generated one
   gds_layers: PASS base, pin and grid layers unchanged, 12 metal and via layers changed (V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7)
   own checks: all passed

Release 2.0 rebuilt byte for byte: its final DEF (9fd9dab0...), database
(405a6dec...) and its 15 hand-off views equal those of the release 2.1 run
(section 4). The derivative's final DEF (2593310c...) and 15 views equal
those of section 4 too. The ECO's final DEF (63d2c4a7...), database
(d1e7cc58...), GDS (09c96d39...) and 15 hand-off views equal those of the
recorded ECO build (run record Release 2.2, section 4.1). The hand-off
checks of the ECO views passed on that build at 833 ps. The ECO's manifest:

=====================  =========  ================================================================
File                   Bytes      SHA-256
=====================  =========  ================================================================
``phy_dfi_dp.lef``     94021      af83efdf0830a3cb3c28e9ac31206013553823200a3211588c509d0d45d8752b
``phy_dfi_dp_ff.lib``  9477       3e282d949817b3e6c0930dffa7a81a85993d5c7ac014735f42365ad9d0b3b762
``phy_dfi_dp_ss.lib``  9540       f41357f78750bf6e35200abb3a209f1e6c1d517b910b680ffd10342a246de951
``phy_dfi_dp_tt.lib``  9517       02e9352982449d4bb9bfd061938d06d8779858631115bccfb89921f170ce65a6
``pin_order.txt``      35621      44d76db7d08a97abefd351a04b32025da8bf56dda42318793901d5cc78e6b151
``spare_cells.txt``    46115      c7adcbcefc85551f18a3cadad2987a21638fa4acd4c19a4f6e9f911f79d69d4a
``wdp.gds``            102720890  09c96d3947dd63f0ff4bbd1abd81225538f9f02a4b0f71d5e18185fb7d666d06
``wdp.lef``            323457     d8c3faaf0e3e000e6541b424bc7fa1bd5d3348a1855231869bcddb3a37464f6f
``wdp.spef``           78758222   3b3d00fbd4f43065557946fb44e870e62badec1e3b99d28f94f711026dbef822
``wdp.v``              13052697   4d076a8b01bf54590caf4db8868b79e1ec7c69ab9507ff80368a58c4c6707365
``wdp_ff.lib``         3977558    cc2a9b0125fe3a8835600f2ef9964a156101aa86bbfeefa966214f20b135795d
``wdp_func.sdc``       644740     a0d79ea328bc31960e1349b182d89e11aee570469f027781458959a7a17844b5
``wdp_shift.sdc``      644742     69b302ca1f442b6fb7e560d8ca22053f07d6672d40bda60a703f395f1ca48655
``wdp_ss.lib``         3947619    3429cf4ff4460dba2fa35e1e4c7436a6bfdcfecd8fae146501939f21ecc17c02
``wdp_tt.lib``         4017890    8f1b355137b43e23e5a3e70e6f70b971f54975a005581ff6be89b3e29471bd36
=====================  =========  ================================================================

CI (``.ci/run`` on a clean clone of the tag, with an empty home folder)
passed in 13 min 3 s.


4 Release 2.1
=============

Release 2.1 is the commit tagged ``v2.1`` (commit c372d9f): release 2.0
and its compact derivative, built from one checkout. ``make signoff
SIGNOFF_ARGS=--release`` (configuration ``wdp``) and ``make LAYOUT=compact
signoff SIGNOFF_ARGS=--release`` (configuration ``wdp-compact``) were run
once each in a fresh clone of that commit, beside the lock folder, with an
empty build folder, on 23 December 2026 (8 layout threads, sign-off ``-j
8``). ``make synth`` ran first (11 s), and the two targets then ran side by
side, each building its layout to GDS and its hand-off views and running
the sign-off and the project's own checks. Their wall times were 1,731 s
(28.9 minutes) for release 2.0 and 1,907 s (31.8 minutes) for the
derivative, 1,923 s for the whole run. Both verdicts are SIGNOFF PASS
under the release bars, and every own check passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  rtl          7 of 7 items passed, 531 s
   PASS  power        3 of 3 items passed, 725 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  sdc          20 of 20 items passed, 1521 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=32132 cell_area_um2=9321.2 power_mw=145.98
   period_ns=0.833 setup_slack_ns=0.025693 hold_slack_ns=0.009805 cell_power_mw=19.161
   SIGNOFF PASS wdp: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   own checks: all passed

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  power        3 of 3 items passed, 597 s
   PASS  rtl          7 of 7 items passed, 674 s
   PASS  ir           2 of 2 items passed, 772 s
   PASS  drc          3 of 3 items passed, 1018 s
   PASS  sdc          20 of 20 items passed, 1704 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=26580 cell_area_um2=9311.7 power_mw=146.37
   period_ns=0.833 setup_slack_ns=0.024899 hold_slack_ns=0.011133 cell_power_mw=19.572
   SIGNOFF PASS wdp-compact: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   own checks: all passed

The goals of each configuration passed: for release 2.0 those of run record
Release 2.0, and for the derivative a die of 26,579.7 um2 against 26,700,
the period of 0.833 ns, 146.4 mW against 150, 19.57 mW for the standard
cells against 20.0 and 9,311.7 um2 of cells against 9,600. The rebuilt
check held ``release/`` and ``release/compact/`` and the PHY views to the
views just built, and the record check held each run's figures to its rows
of ``runs/signoff.csv`` (20 of 20 each). Four checks did not apply in
either run: ``frozen``, ``antenna``, ``levels`` and ``faults``. The RTL
check's note leaves 1,317 (release 2.0) and 1,323 (derivative) of 47,543
compare points to 20,000 random cycles (run record Release 2.0, section
3.4). The DRC deck ran on 68 of 336 windows of release 2.0 and on 56 of 280
of the derivative, with the register files and PHY macros as black boxes.
``make handoff-checks`` and ``make LAYOUT=compact handoff-checks`` in the
same clone afterwards passed (``check_lef``, and ``check_liberty`` flat and
model at SS and FF, at 833 ps).

Release 2.0 rebuilt byte for byte: its final DEF (9fd9dab0...), database
(405a6dec...) and all 15 hand-off views equal the manifest of section 5.
The derivative's final DEF (2593310c...), database (7094380c...) and all 15
views equal those of the recorded build of run record Release 2.1, section
3. The derivative's manifest:

=====================  =========  ================================================================
File                   Bytes      SHA-256
=====================  =========  ================================================================
``phy_dfi_dp.lef``     94021      af83efdf0830a3cb3c28e9ac31206013553823200a3211588c509d0d45d8752b
``phy_dfi_dp_ff.lib``  9477       3e282d949817b3e6c0930dffa7a81a85993d5c7ac014735f42365ad9d0b3b762
``phy_dfi_dp_ss.lib``  9540       f41357f78750bf6e35200abb3a209f1e6c1d517b910b680ffd10342a246de951
``phy_dfi_dp_tt.lib``  9517       02e9352982449d4bb9bfd061938d06d8779858631115bccfb89921f170ce65a6
``pin_order.txt``      35629      81656681d07fe9a0f9757d6525862fd08b2a697f43fb8868ae6103d243df2b32
``spare_cells.txt``    46115      44078046aa90beb8d6a3f7d7ef96c6c59979b4457eb16b296078fea91a44e231
``wdp.gds``            95556276   f64d9ea960b7317ce921898aba505754645c6c48dafc68750402fe2c7d06b88e
``wdp.lef``            322496     5941666b9b1b74d677e251b5d597a43c6632ab4e682305e8557ed6064f1617ea
``wdp.spef``           80058308   15d3627fdc70be74d8f97db78e19d0301a87b8724399a4aa20a25d46677d7d1d
``wdp.v``              13039925   e53373798179d3b4e2a0572d383f19b65de452d45e6825a6a7eb300a1ff81e55
``wdp_ff.lib``         3978557    21e361a6b1a4a82f950d7d6d8ee226db024eab4b1f178b2e0bd4e538ecfb2bb7
``wdp_func.sdc``       639104     105668ded6f18d404efac0a96e28552ba39b14d9a3450e9d755b876aa36740bb
``wdp_shift.sdc``      639106     00f26c195f3f3718240b55a94f23d78b4eb1e4ee6e8cb1f2e67d47a275e44920
``wdp_ss.lib``         3923477    23cab94e518b2c55afbc9e553c7d9713d5d1a59da4bd792a52ad8bd5343bb953
``wdp_tt.lib``         4040335    42a1a874d6392466827304c38dcbbfec44cf3f59e2914bf7a46e61d61ec1adb7
=====================  =========  ================================================================


5 Release 2.0
=============

Release 2.0 is the commit tagged ``v2.0`` (commit bac5dc5), the 833 ps
layout. ``make signoff SIGNOFF_ARGS=--release`` was run once in a fresh
clone of that commit, beside the lock folder, with an empty build folder,
on 23 December 2026 (8 layout threads, sign-off ``-j 8``). It synthesized
the RTL at 833 ps, built the layout to GDS and the hand-off views, and ran
the sign-off and the project's own checks in 1,409 s (23.5 minutes) of
wall time. The verdict is SIGNOFF PASS under the release bars, and every
own check passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  rtl          7 of 7 items passed, 507 s
   PASS  power        3 of 3 items passed, 906 s
   PASS  drc          3 of 3 items passed, 960 s
   PASS  mutants      2 of 2 items passed, 987 s
   PASS  sdc          20 of 20 items passed, 1231 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=52201 cell_area_um2=9321.2 power_mw=145.98
   period_ns=0.833 setup_slack_ns=0.025693 hold_slack_ns=0.009805 cell_power_mw=19.161
   SIGNOFF PASS wdp: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   design_figures: all figures within their limits on .../6_final.def
   own checks: all passed

The goals of release 2.0 passed (period 0.833 ns, power 146.0 mW against
150, standard cells 19.16 mW against 20.0, cell area 9,321.2 um2 against
9,600), the rebuilt check held ``release/`` and the PHY views to the views
just built, and the record check held the run's figures to
``runs/signoff.csv`` (20 of 20). Four checks did not apply: ``frozen``
(the configuration freezes nothing), ``antenna`` (the kit has no antenna
rules), ``levels`` (no macro is a hardened block) and ``faults`` (no fault
is planted). The RTL check's note says that 1,317 of 47,543 compare points
rest on 20,000 random cycles (run record Release 2.0, section 3.4). The
DRC deck ran on 68 of the die's 336 windows and took the register files
and PHY macros as black boxes at their LEF pins. ``make handoff-checks``
in the same clone afterwards passed (``check_lef``, and ``check_liberty``
flat and model at SS and FF, at 833 ps).

The layout is the recorded one: its final DEF equals that of the build of
commit 0e24b0f byte for byte (6_final.odb sha256 405a6dec...,
6_final.def 9fd9dab0...), and so does each of the 15 hand-off views. The
block LEF (d8c3faaf...) is the file of releases 1.1 to 1.3. The manifest
of the run:

=====================  =========  ================================================================
File                   Bytes      SHA-256
=====================  =========  ================================================================
``phy_dfi_dp.lef``     94021      af83efdf0830a3cb3c28e9ac31206013553823200a3211588c509d0d45d8752b
``phy_dfi_dp_ff.lib``  9477       3e282d949817b3e6c0930dffa7a81a85993d5c7ac014735f42365ad9d0b3b762
``phy_dfi_dp_ss.lib``  9540       f41357f78750bf6e35200abb3a209f1e6c1d517b910b680ffd10342a246de951
``phy_dfi_dp_tt.lib``  9517       02e9352982449d4bb9bfd061938d06d8779858631115bccfb89921f170ce65a6
``pin_order.txt``      35621      44d76db7d08a97abefd351a04b32025da8bf56dda42318793901d5cc78e6b151
``spare_cells.txt``    46115      061434defd21da64e210c99e1b8f3fd3c916854adaa815416485be3c58c3d553
``wdp.gds``            102678152  bc090fccdf6d994351ab46ebe6118d4751c015346f6a8589063b7503fa4ed362
``wdp.lef``            323457     d8c3faaf0e3e000e6541b424bc7fa1bd5d3348a1855231869bcddb3a37464f6f
``wdp.spef``           78686757   bc54324c66bdb95f707e939bcf64186e927d72f8ff65324079478e5e2b403017
``wdp.v``              13052183   55ed512fa011999e5f2e5d8831ee6055c8fb5d15a97dfb7e3a3dadfcec370e24
``wdp_ff.lib``         3977702    ae4a1f0b65359ae1c8001d565c1ba8cc79980cbfbf27ffb6245b76935dd12713
``wdp_func.sdc``       647558     df160cc6c4ad7a8319c1e7ccb08de6f05bf7190bc62a1f1a46b09418a72ee7a8
``wdp_shift.sdc``      647560     06c18f0a638c8ebde1ded211567eff7e0ca9d32fbf7466437306e74e41688ca9
``wdp_ss.lib``         3947763    8155ffef8b7e2c4b30147c5591384b582a830059fcca40ede92c2985c353131d
``wdp_tt.lib``         4018015    6d8006c2ba43b2dee6f4bda76a4261139b19fa43482378381a623d31d502f19d
=====================  =========  ================================================================

The tag first stood on commit 174ba09, whose release run in a fresh clone
on the same day (1,750 s) also ended SIGNOFF PASS with 30 checks passed,
the same final DEF and the same 15 views. It was moved because
``flow/eco.tcl`` named an option of the layout tool, which now comes from
the tool include (commits 1d85a04 and 1907b89).


6 Release 1.3
=============

Release 1.3 is the commit tagged ``v1.3`` (commit ddb6a36). ``make signoff
SIGNOFF_ARGS=--release`` was run once in a fresh clone of that commit,
beside the lock folder, with an empty build folder, on 22 December 2026
(8 layout threads, sign-off ``-j 8``). It rebuilt the layout from
synthesis to GDS and ran the sign-off and the project's own checks in
1,473 s (24.6 minutes) of wall time. The verdict is SIGNOFF PASS under the
release bars, and every own check passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  rtl          7 of 7 items passed, 580 s
   PASS  drc          3 of 3 items passed, 868 s
   PASS  mutants      2 of 2 items passed, 914 s
   PASS  gatesim      18 of 18 items passed, 970 s
   PASS  sdc          20 of 20 items passed, 1300 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wdp: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   design_figures: all figures within their limits on .../6_final.def
   own checks: all passed

The goals passed (cell area 9,308.6 um2 against 9,350, power 139.9 mW,
standard cells 17.1 mW, setup +46.1 ps), the rebuilt check held
``release/`` and the PHY views to the views just built, and the record
check held the run's figures to ``runs/signoff.csv``. Four checks did not
apply: ``frozen`` (the configuration freezes nothing), ``antenna`` (the
kit has no antenna rules), ``levels`` (no macro is a hardened block) and
``faults`` (no fault is planted). The RTL check's note says that 1,319 of
47,543 compare points rest on 20,000 random cycles. The DRC deck ran on 68
of the die's 336 windows and took the register files and PHY macros as
black boxes at their LEF pins. ``make handoff-checks`` in the same clone
afterwards passed (``check_lef``, and ``check_liberty`` flat and model at
SS and FF).

The layout is the recorded one: its DEF equals that of the build of commit
5b56307 byte for byte (6_final.odb sha256 9573cb70..., 6_final.def
7f0137f3...), and so does each of the 15 hand-off views. The manifest of
the run:

=====================  =========  ================================================================
File                   Bytes      SHA-256
=====================  =========  ================================================================
``phy_dfi_dp.lef``     94021      af83efdf0830a3cb3c28e9ac31206013553823200a3211588c509d0d45d8752b
``phy_dfi_dp_ff.lib``  9477       3e282d949817b3e6c0930dffa7a81a85993d5c7ac014735f42365ad9d0b3b762
``phy_dfi_dp_ss.lib``  9540       f41357f78750bf6e35200abb3a209f1e6c1d517b910b680ffd10342a246de951
``phy_dfi_dp_tt.lib``  9517       02e9352982449d4bb9bfd061938d06d8779858631115bccfb89921f170ce65a6
``pin_order.txt``      35621      44d76db7d08a97abefd351a04b32025da8bf56dda42318793901d5cc78e6b151
``spare_cells.txt``    46115      2f415e232b9b328809151e73d91cc02829f6768ff1e3b8e7c90d86170edf860d
``wdp.gds``            101847980  b05cde0feffe46e54908cce33e9f704641b40c710f20f7be9dc009e6fd34a606
``wdp.lef``            323457     d8c3faaf0e3e000e6541b424bc7fa1bd5d3348a1855231869bcddb3a37464f6f
``wdp.spef``           78951268   e0d04801b81e38f95e2c67aeb24a7de08a7d5990431c7a4d32d365cef878e01b
``wdp.v``              13045800   b4a38a34278dc148b18c68ac364105f63756b653d55dcee500c59766d9284ae0
``wdp_ff.lib``         3925929    b7396e1254e9fbaf369e3954cb20cd020c5dd3eb778ee592272bf34f8e83a49f
``wdp_func.sdc``       664466     58caf5f07b528003f0b9caac1fb74a7e151e9b98a4df1451640220b8c29795c3
``wdp_shift.sdc``      664468     526893c28f4070dc5fe5925249328e4d0dcad4d20ff0ebd81c60532c0ea89ca9
``wdp_ss.lib``         4022904    621272115f63cc0217ad1f6d9a224ca5300c005bb2bf879d0a7a76cdde4b87df
``wdp_tt.lib``         4018116    0cb89d80827cee6f35fd638da3c4c364295aa7e0859e851eaaa1562c504997fb
=====================  =========  ================================================================

The block LEF (d8c3faaf...) is the file of releases 1.1 and 1.2.


7 Release 1.3, first candidate
==============================

This section records the first release 1.3 candidate, commit a6c98b3,
which carried the tag ``v1.3`` until the area goal was met; release 1.3
is the commit of section 6.

``make signoff SIGNOFF_ARGS=--release`` was run once in a fresh clone of
the commit a6c98b3, beside the lock folder, with an empty
build folder, on 22 December 2026 (8 layout threads, sign-off ``-j 8``). It
rebuilt the layout to GDS and ran the sign-off and the project's own checks
in 1,553 s (25.9 minutes) of wall time. The verdict is SIGNOFF FAIL, on the
area goal alone, which ``signoff/pending`` lists as open and the release
bars do not admit:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1082 s
   PASS  exceptions   3 of 3 items passed, 1304 s
   PASS  clocks       10 of 10 items passed, 1305 s
   PASS  constrained  19 of 19 items passed, 1306 s
   PASS  sdc          20 of 20 items passed, 1307 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        8 of 9 items passed, 0 s
           fail cell_area_um2: 9677.5 (at most 9350) [open: ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL wdp (not signed off): 29 passed; failed: goals; not
   applicable: frozen, antenna, levels, faults

Every other check passed, the rebuilt views (``release/`` and the PHY views)
and the record included, and the project's own checks all passed. The
figures equal those of the recorded run (power 140.87 mW, standard cells
18.06 mW, setup +27.0 ps, hold +11.3 ps, 9,677.5 um2). Release 1.3 is
therefore not signed off under the release bars until the area goal is met
or dropped.

The hand-off views of this run, from its manifest, are byte for byte those
of the recorded build of commit 99004ee (layout 6_final.odb sha256
24b7fd2f..., 6_final.def 6bb8f7c1...):

=====================  ========  ================================================================
File                   Bytes     SHA-256
=====================  ========  ================================================================
``phy_dfi_dp.lef``     94021     af83efdf0830a3cb3c28e9ac31206013553823200a3211588c509d0d45d8752b
``phy_dfi_dp_ff.lib``  9477      3e282d949817b3e6c0930dffa7a81a85993d5c7ac014735f42365ad9d0b3b762
``phy_dfi_dp_ss.lib``  9540      f41357f78750bf6e35200abb3a209f1e6c1d517b910b680ffd10342a246de951
``phy_dfi_dp_tt.lib``  9517      02e9352982449d4bb9bfd061938d06d8779858631115bccfb89921f170ce65a6
``pin_order.txt``      35621     44d76db7d08a97abefd351a04b32025da8bf56dda42318793901d5cc78e6b151
``spare_cells.txt``    46115     7f521462cede845a7865739f02d8be3ebe3ca451d7c6028c33a4f2c285775dc1
``wdp.gds``            99109010  cf7ea12e666bcaff8b0b09314de4a7f1723b073fd67a331880c04d8bd3e72d0d
``wdp.lef``            323457    d8c3faaf0e3e000e6541b424bc7fa1bd5d3348a1855231869bcddb3a37464f6f
``wdp.spef``           79076540  467ed57d0f7972bec1acdc1ca88a7fb07a5f2491dfc14185c317c839c025a69b
``wdp.v``              12716133  30f255b7e01688d34cef158c4cb3465b7598db31a097d068b6f6a1adb3f41f3e
``wdp_ff.lib``         3936361   f6a927f86c303406e2abbb77fe0463d2d46e59d55bbdb9a969bcc63d5430ea81
``wdp_func.sdc``       627832    98d320a982d19613779506d5e6872e479dd614df9cf758d8b24f29c07b574a5a
``wdp_shift.sdc``      627834    0c678b6ec88dad70d9997e728537e1d9d7de554ab20d933055adc7203a6119dc
``wdp_ss.lib``         3995294   a1dd1abed7cf49174d60e73f2d268a8dd6af73cecb2d957cef6d2611067b9d76
``wdp_tt.lib``         3923671   65275c2e173499f9128a7c76aa9255596bc344bcf7e3fdc6573e4f510bf9a696
=====================  ========  ================================================================


8 Release 1.2
=============

8.1 Run
-------

Release 1.2 is the commit tagged ``v1.2`` (commit 7a918bb). ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=12`` was run in a fresh clone of that
commit, beside the project's lock folder so that the lock was compared,
with an empty build folder, on 22 December 2026. It synthesized the RTL of
release 1.1 and built its layout to GDS on 8 threads, applied the ECO
(``flow/eco_cells.tcl``), synthesized the patched RTL, wrote the hand-off
views of the ECO layout, and ran the sign-off command with the release
bars on both configurations, each followed by the project's own checks.
The whole target took 1 hour 24 minutes 11 seconds.

The closing lines of both reports:

.. code-block:: text

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_write_latency_cycles=5 bench_read_latency_cycles=5 bench_ingress_bursts_per_cycle=1 bench_drain_bursts_per_cycle=0.5 bench_mixed_ingress_bursts_per_cycle=0.883 synth_cells=47183 die_area_um2=32132 core_area_um2=31337 cell_area_um2=9829.2 wire_length_um=5.8023e+05 power_mw=217.45 period_ns=0.937 setup_slack_ns=0.056488 hold_slack_ns=0.009843 timed_endpoints=64058 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS wdp: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_write_latency_cycles=5 bench_read_latency_cycles=5 bench_ingress_bursts_per_cycle=1 bench_drain_bursts_per_cycle=0.5 bench_mixed_ingress_bursts_per_cycle=0.883 synth_cells=47354 die_area_um2=32132 core_area_um2=31337 cell_area_um2=9838.4 wire_length_um=5.8131e+05 power_mw=217.48 period_ns=0.937 setup_slack_ns=0.054189 hold_slack_ns=0.009843 timed_endpoints=64058 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS wdp-eco: 31 passed; not applicable: antenna, levels, faults

The project's own checks all passed on both layouts: 16 chains of up to 905
flops shifted through each final netlist with no wrong bit, no control
output unknown after reset in the RTL and the netlists (the patched RTL for
the ECO), the PHY's internal clock 0.6 ps from the register mean at SS, and
an SLVT share of 2.5%.

The release 1.1 layout that the run rebuilt is byte for byte the released
one (final DEF SHA-256 6e3d575a...), and its GDS, written with fixed dates,
gave SHA-256 4d584ab6... as in every rebuild since. The ECO layout is byte
for byte that of the recorded run of commit f8c3e9c (run record ECO,
section 6).

8.2 Hand-off views
------------------

``make handoff`` wrote the views of the ECO layout below with their
manifest, which names every file by its path in the checkout. Every
checksum equals that of the manifest of the recorded run of commit f8c3e9c,
the GDS included, so a clean checkout reproduces the whole hand-off. The
block LEF is byte for byte that of release 1.1 (SHA-256 d8c3faaf...).

.. code-block:: text

    # wdp hand-off manifest. Generated by scripts/handoff_manifest.py.

    commit     7a918bb3801854917b82c0a15b57fe8c9034f73b (clean)
    layout     build/flow/results/asap7/wdp/eco/6_final.odb
               159461796 bytes, sha256 436ef45376a8ab413644b7832eb4c849203837aefa10569d39e01cc23362e129
    layout     build/flow/results/asap7/wdp/eco/6_final.def
               88905926 bytes, sha256 0f9a5bced5106a0899b1e744bbfa7b1d90ff66d7331be6cadf0465d309eaac5e
    written    2026-12-22T02:35:33Z

    file                                    bytes  sha256
    build/handoff/phy_dfi_dp.lef            94021  af83efdf0830a3cb3c28e9ac31206013553823200a3211588c509d0d45d8752b
    build/handoff/phy_dfi_dp_ff.lib          9477  3e282d949817b3e6c0930dffa7a81a85993d5c7ac014735f42365ad9d0b3b762
    build/handoff/phy_dfi_dp_ss.lib          9540  f41357f78750bf6e35200abb3a209f1e6c1d517b910b680ffd10342a246de951
    build/handoff/phy_dfi_dp_tt.lib          9517  02e9352982449d4bb9bfd061938d06d8779858631115bccfb89921f170ce65a6
    build/handoff/pin_order.txt             35621  44d76db7d08a97abefd351a04b32025da8bf56dda42318793901d5cc78e6b151
    build/handoff/spare_cells.txt           51211  cf8bd66e27168bbb861d175440b74e72cf3f7faca53b4cf398449bf07ea726dc
    build/handoff/wdp.gds               100207498  4cacee60b51a69e70cdc26855ec4d087414b4ba10975b9c23bd0985f19a912ef
    build/handoff/wdp.lef                  323457  d8c3faaf0e3e000e6541b424bc7fa1bd5d3348a1855231869bcddb3a37464f6f
    build/handoff/wdp.spef               80127291  732e613590d701810933172e1cf9ea4da1b8bc56d86b4585fe5cf3d952535707
    build/handoff/wdp.v                  12862087  8ab90bff166fc5c94630880361a82902bea35d71cf57d5b4ad9991fece3760dd
    build/handoff/wdp_ff.lib              3966594  5960fbe67bb2fe9b51620a259749137a12d5cd7e5ccee819a545ed727405e141
    build/handoff/wdp_func.sdc             656012  67724d4988a99848c8cc34977c6f70881539e274d12799682884f95134d60a4a
    build/handoff/wdp_shift.sdc            656014  7a88c08802ad41e868b5aaae6f672ed497264b2df7148c421f94f708424cfe24
    build/handoff/wdp_ss.lib              3864659  64d1785e14a8870252cb02f9ff6cc77586dd8483d02e55eb06c084bc2ea0e66b
    build/handoff/wdp_tt.lib              3943950  8f320ab37b5871e62c275f143db2942dac6a8147942b8af294788310e10e449b

The release 1.1 manifest (section 9.2) still carries the GDS
checksum of a file with its write time in it, which no rebuild reproduces.
The hand-off checks (``make handoff-checks``) were run on these views in
a scratch checkout of the same layout and passed (Integration Notes,
section 9); they are not part of ``make signoff`` and were not run again
in the release clone.

8.3 Release bars
----------------

No item was open: the only row of ``signoff/pending`` is the project's own
(the unconfirmed check matrices), which names no check. In both reports
the lock, the rebuilt check and the record check (19 of 19 figures)
passed. In the ECO configuration the frozen check (9 of 9) and the goals
of the change (10 of 10) passed too. The DRC deck ran on 68 of the die's
336 windows and took the register files and PHY macros as black boxes at
their LEF pins. Mutant 22 of the draw with seed 1221 still survives
(``runs/mutants.rst``); the default draw of both configurations caught all
50.


9 Release 1.1
=============

9.1 Run
-------

Release 1.1 is the commit tagged ``v1.1`` (commit c256287). ``make signoff
SIGNOFF_ARGS=--release`` was run in a fresh clone of that commit, beside
the project's lock folder so that the lock was compared, with an empty
build folder, on 21 December 2026. It synthesized the RTL, built the layout
to GDS and the hand-off views on 8 threads, ran the whole sign-off command
with the release bars, and then the project's own checks. The whole target
took 52 minutes 25 seconds, of which the sign-off command took 46 minutes.

The closing lines of the report:

.. code-block:: text

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_write_latency_cycles=5 bench_read_latency_cycles=5 bench_ingress_bursts_per_cycle=1 bench_drain_bursts_per_cycle=0.5 bench_mixed_ingress_bursts_per_cycle=0.883 synth_cells=47183 die_area_um2=32132 core_area_um2=31337 cell_area_um2=9829.2 wire_length_um=5.8023e+05 power_mw=217.45 period_ns=0.937 setup_slack_ns=0.056488 hold_slack_ns=0.009843 timed_endpoints=64058 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS wdp: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks all passed on the same layout: 16 chains of 903
to 905 flops shifted through the final netlist, no control output unknown
after reset in the RTL and the netlist, the PHY's internal clock 0.6 ps from
the register mean at SS, the register files 50.2 to 60.4 ps early, and an
SLVT share of 2.5%.

The figures are those of the run record Clock gate copies (commit 8f01b3d,
run with ``--record``), which the release layout repeats: its final DEF is
byte for byte that run's (SHA-256 6e3d575a...), and sign-off's record check
held the release run to ``runs/signoff.csv`` with the same figures.

A first release run, on commit 65ebde6, also gave SIGNOFF PASS with 30
checks passed (50 minutes 18 seconds) and the same DEF. Its README called
the block LEF that of release 1.0, although the 32 scan pins had moved
with their chains' ends, so the README and the Integration Notes were
corrected in commit c256287 and the release run was made again on it.

9.2 Hand-off views
------------------

``make handoff`` wrote the views below with their manifest. The LEF and
Liberty checks (``make handoff-checks``) passed on them, with every north
and west port's setup and hold slack in the models within 0.8 ps (SS) and
0.4 ps (FF) of the flat extracted layout. The released LEF, Liberty models
and spare list in ``release/`` are held to these files by sign-off's
rebuilt check. Against release 1.0 the LEF differs only in the places of
the 32 scan pins.

.. code-block:: text

    # wdp hand-off manifest. Generated by scripts/handoff_manifest.py.

    commit     c256287a268596bb4133ad372abd7fd98c09ff44 (clean)
    layout     /var/cache/wdp_F/flow/results/asap7/wdp/base/6_final.odb
               159310016 bytes, sha256 18ad68f233bf63c831fbacec0e3e11417eb63012ee2a2e67e78845898fcabd98
    layout     /var/cache/wdp_F/flow/results/asap7/wdp/base/6_final.def
               88796747 bytes, sha256 6e3d575ad1e1a981f40dbab88525600bb0caf1ea9dfe9063ba9c828d7bee004d
    written    2026-12-21T21:53:26Z

    file                      bytes  sha256
    phy_dfi_dp.lef            94021  af83efdf0830a3cb3c28e9ac31206013553823200a3211588c509d0d45d8752b
    phy_dfi_dp_ff.lib          9477  3e282d949817b3e6c0930dffa7a81a85993d5c7ac014735f42365ad9d0b3b762
    phy_dfi_dp_ss.lib          9540  f41357f78750bf6e35200abb3a209f1e6c1d517b910b680ffd10342a246de951
    phy_dfi_dp_tt.lib          9517  02e9352982449d4bb9bfd061938d06d8779858631115bccfb89921f170ce65a6
    pin_order.txt             35621  44d76db7d08a97abefd351a04b32025da8bf56dda42318793901d5cc78e6b151
    spare_cells.txt           46950  aaae7fe3a42c2ebfb75f7ec543e23b5ec570fb1a5e197a4d066ab65ddce76b2d
    wdp.gds               100052462  8e14e9aee36d737599b325015d72a654b0ed11ea20daf6fe29d8d96be5992037
    wdp.lef                  323457  d8c3faaf0e3e000e6541b424bc7fa1bd5d3348a1855231869bcddb3a37464f6f
    wdp.spef               79979640  672d4e93e4d204902b1b4821618ee8c889dc54afbb23911c183003c79558ad9c
    wdp.v                  12849128  9653689f98cd137b4ee4660b44439bfe36a39fb83c4ec34ea40b71e320eda3a3
    wdp_ff.lib              3968889  8e3a813b55c0d0dbb6590737ff0eb5eb9fcc17b980fe1d2f9cb3b3dbe252bf37
    wdp_func.sdc             633468  9dbfa72079238e02e521f64375c6c841decfb770a2ec851407d3a795f826705f
    wdp_shift.sdc            633470  6af7bdfa49d348df8751d63cdf94c90e344ea3135fb9d49d0c40ae0984737e13
    wdp_ss.lib              3865036  8668bd94293541e09196d7dc595b0ba9e60bfbe6fcf2d964ac3c701783ca843a
    wdp_tt.lib              3943318  0b5ee88af87247234e6e01eec1892fbe95a02e271ab2a661071af188522246fe

9.3 Release bars
----------------

As in release 1.0, no item was open: the only row of ``signoff/pending`` is
the project's own (the unconfirmed check matrices), which names no check.
The lock, the rebuilt check (9 of 9) and the record check (19 of 19)
passed, and ``frozen``, ``antenna``, ``levels`` and ``faults`` did not
apply. The DRC deck ran on 68 of the die's 336 windows and took the
register files and PHY macros as black boxes at their LEF pins.


10 Release 1.0
==============

10.1 Run
--------

Release 1.0 is the commit tagged ``v1.0`` (commit 0511f82). ``make signoff
SIGNOFF_ARGS=--release`` was run in a fresh clone of that commit, beside
the project's lock folder so that the lock was compared, with an empty
build folder, on 21 December 2026. It synthesized the RTL, built the layout
to GDS and the hand-off views on 8 threads, ran the whole sign-off command
with the release bars, under which an open item fails, and then the
project's own checks. The whole target took 46 minutes 52 seconds, of
which the sign-off command took 41 minutes.

The closing lines of the report:

.. code-block:: text

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_write_latency_cycles=5 bench_read_latency_cycles=5 bench_ingress_bursts_per_cycle=1 bench_drain_bursts_per_cycle=0.5 bench_mixed_ingress_bursts_per_cycle=0.883 synth_cells=47183 die_area_um2=32132 core_area_um2=31337 cell_area_um2=9646.6 wire_length_um=5.695e+05 power_mw=215.05 period_ns=0.937 setup_slack_ns=0.049718 hold_slack_ns=0.01026 timed_endpoints=62982 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS wdp: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks all passed on the same layout: 16 chains of 902
to 905 flops shifted through the final netlist, no control output unknown
after reset in the RTL and the netlist, the PHY's internal clock 0.7 ps from
the register mean at SS, the register files 52.3 to 60.1 ps early, and an
SLVT share of 2.7%.

The figures are those of the closure record's after layout (commit
a8f4829, run of 21 December 2026 with ``--record``), which the release
layout repeats: its final DEF is byte for byte the closure run's (SHA-256
3cffb0bb...), and sign-off's record check held the release run within 2%
of ``runs/signoff.csv``, with the same figures.

10.2 Hand-off views
-------------------

``make handoff`` wrote the views below with their manifest. The LEF and
Liberty checks (``make handoff-checks``) passed on them: every port on its
edge, layer and order, the outline equal to the die, M1 to M7 blocked and
the M9 supply pins open, and every north and west port's setup and hold
slack in the models within 1.1 ps (SS) and 0.5 ps (FF) of the flat
extracted layout. The released LEF, Liberty models and spare list in
``release/`` are held to these files by sign-off's rebuilt check.

.. code-block:: text

    # wdp hand-off manifest. Generated by scripts/handoff_manifest.py.

    commit     0511f82e256cc90d34e24c020fd38ab5498fbdb0 (clean)
    layout     /var/cache/wdp_C/flow/results/asap7/wdp/base/6_final.odb
               158422895 bytes, sha256 e7ed4b19f17638144e51ad7461b5ddd929671e1c372fa0dcb06d994533bd2a30
    layout     /var/cache/wdp_C/flow/results/asap7/wdp/base/6_final.def
               87627349 bytes, sha256 3cffb0bb4c4fe0dd1f20e4f2cef2f042a9d2f0db1cac6ce16ecd61cf72452f8f
    written    2026-12-21T17:29:00Z

    file                      bytes  sha256
    phy_dfi_dp.lef            94021  af83efdf0830a3cb3c28e9ac31206013553823200a3211588c509d0d45d8752b
    phy_dfi_dp_ff.lib          9477  3e282d949817b3e6c0930dffa7a81a85993d5c7ac014735f42365ad9d0b3b762
    phy_dfi_dp_ss.lib          9540  f41357f78750bf6e35200abb3a209f1e6c1d517b910b680ffd10342a246de951
    phy_dfi_dp_tt.lib          9517  02e9352982449d4bb9bfd061938d06d8779858631115bccfb89921f170ce65a6
    pin_order.txt             35621  44d76db7d08a97abefd351a04b32025da8bf56dda42318793901d5cc78e6b151
    spare_cells.txt           46912  447ed928b0ca7ecea4a314d7cf6a75728c794496b95054ea3d7ddcbb52cc2ea8
    wdp.gds                98156318  ccc8cd71396139510ee1e9b2a80a8e2cfa1eccaaf0adef486d7f36840d61df59
    wdp.lef                  323459  32bcc9ae783d679a648a92b0c9f581eb6561c96237645b653a47cff9343c55ee
    wdp.spef               78263910  670c769b850191693f9774244ca4606f564df486a67fa95422dd4c575f59eb7c
    wdp.v                  12621745  8ea86f1b918624e3db347e0709290934b9dd310cd8a0d4241b26ae76185ae547
    wdp_ff.lib              3919338  b46a7fe06b022276e76c2d9d342ee5873edb5e2bc832d918f0c9556386d794c0
    wdp_func.sdc             641922  733deb740f3d202313465232204f9d8357190d3aff3635bf2e5fedecec141d01
    wdp_shift.sdc            641924  c08081f4df0351cdb89c7ac71eb1199c005a0287204802ff548df429c42ff268
    wdp_ss.lib              3862184  f36fa4f9db2640ed4e507673a5ba984b4cd512638f5b2e8d1c75186f50903ab8
    wdp_tt.lib              3837623  c5c83471b3866ee51dadcbfb183cee833aac5ae337e8f157263ad1730e5d2b79

10.3 Release bars
-----------------

With ``--release`` an open item fails the run, and none was open: the only
row of ``signoff/pending`` is the project's own (the unconfirmed check
matrices), which names no check. The run ended with SIGNOFF PASS, with 30
checks passed. The lock was compared with the specification's folder and
passed, the rebuilt check held the PHY views and the released views to the
ones just built (9 of 9), and the record check held the run's figures to
``runs/signoff.csv`` (19 of 19). Four checks did not apply: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``levels`` (no macro is a hardened block) and ``faults`` (no fault is
planted). The DRC deck ran on 68 of the die's 336 windows and took the
register files and PHY macros as black boxes at their LEF pins.
