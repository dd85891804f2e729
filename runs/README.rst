====
Runs
====

1 Layout runs
=============

Each layout run is listed below with the stages it reached, on 21 December
2026 in the flow variant ``base`` and, for the ECO of release 1.2, on 21 and
22 December 2026 in the variants ``eco`` and ``eco_spares``. The flow rows come from the
layout tool's own reports with the flow SDC, which left ``scan_en`` free
until commit a8f4829 and holds it at 0 from then on.
The sign-off rows come from ``signoff run`` on the extracted layout, in the
modes ``func`` and ``shift`` at SS, TT and FF, and give the worst setup slack,
the total negative setup slack and the worst hold slack over all of them.
Area is the standard-cell area without fill and taps. Every slack that
involves a register file rests on its typical-only view and is an estimate.

=====================  ====================  ========  ========  =========  ==============  =========  ==========
Layout                 Stage                 WNS (ps)  TNS (ps)  Hold (ps)  Overflow        DRC        Area (um2)
=====================  ====================  ========  ========  =========  ==============  =========  ==========
09:53, first pass      placement             -10.8     -99.4     -10.5      --              --         8,912
09:53, first pass      clock tree, repaired  +9.7      0         +10.0      --              --         --
09:53, first pass      global route          +13.3     0         +10.1      27 edges        --         9,636
09:53, first pass      detailed route        --        --        --         --              0 router   --
09:53, first pass      sign-off, full        +15.6     0         +1.3       --              5,944      9,469
11:22, second pass     placement             -10.3     -87.8     -10.6      --              --         8,912
11:22, second pass     clock tree, repaired  +0.4      0         +10.0      --              --         --
11:22, second pass     global route          +2.6      0         +10.2      29 edges        --         9,562
11:22, second pass     detailed route        --        --        --         --              0 router   --
11:22, second pass     sign-off, full        +28.0     0         -0.5       --              0          9,395
11:58, with ECO        ECO on extraction     +19.0     0         +10.0      --              0 router   9,668
11:58, with ECO        sign-off, partial     +28.0     0         +7.9       --              --         --
11:58, with ECO        sign-off, full        +28.0     0         +7.9       --              0          9,501
15:48, closure         placement             -83.9     -475.9    +3.0       --              --         9,265
15:48, closure         global route          +29.3     0         +10.0      --              --         --
15:48, closure         ECO on extraction     +38.8     0         +10.3      --              0 router   --
15:48, closure         sign-off, full        +49.7     0         +10.3      --              0          9,647
19:14, gate copies     placement             -92.4     -421.7    --         --              --         9,258
19:14, gate copies     global route          +51.4     0         --         63 edges        --         --
19:14, gate copies     ECO on extraction     +51.1     0         +10.1      --              0 router   --
19:14, gate copies     sign-off, full        +56.5     0         +9.8       --              0          9,829
ECO spares 1           ECO on extraction     -505.9    --        +75.4      --              --         --
ECO spares 2           ECO on extraction     -485.3    --        +75.0      --              --         --
23:08, ECO spares 3    ECO on extraction     -267.7    --        +73.7      --              --         --
23:09, ECO new cells   ECO on extraction     +40.8     0         +60.7      --              0 router   --
23:21, ECO new cells   sign-off, full        +54.2     0         +9.8       --              0          9,838
1.3 baseline           sign-off, full        +56.2     0         +10.8      --              0          9,779
1.3 trial t2           finish, extracted     --        --        --         --              --         9,829
1.3 trial t5           finish, extracted     +32.9     --        --         --              --         9,640
1.3 trial t6           finish, extracted     -65       --        --         --              --         9,563
1.3 trial t10          finish, extracted     +27.4     --        --         --              --         9,741
1.3 trial t11          finish, extracted     +8.8      --        --         --              --         9,782
1.3 trial F            sign-off, full        +32.2     0         +13.0      --              0          9,714
1.3 final              sign-off, full        +27.0     0         +11.3      --              0          9,678
1.3 trial t12          finish, extracted     +25.3     --        +11.3      71 edges        0 router   9,496
1.3 trial t13          finish, extracted     +33.1     --        +12.7      30 edges        0 router   9,105
1.3 trial t13          sign-off, full        +45.2     0         +12.2      --              0          9,105
1.3 trial t14          finish, extracted     +25.6     --        +12.1      55 edges        2 router   9,241
1.3 trial t14          sign-off, full        +42.8     0         +11.8      --              0          9,241
1.3 trial t15          finish, extracted     +37.1     --        +11.4      47 edges        0 router   9,353
1.3 trial t16          finish, extracted     -7.1      --        +11.4      39 edges        0 router   9,242
1.3 trial t17          finish, extracted     +25.4     --        +11.0      47 edges        0 router   9,308
1.3 recovered          sign-off, full        +46.1     0         +11.0      --              0          9,309
2.0 baseline, 833 ps   detailed placement    -198.4    -3,776.7  +4.1       --              --         8,916
2.0 baseline, 833 ps   global route          +23.5     0         +10.5      50 edges        --         9,504
2.0 baseline, 833 ps   finish, extracted     -110.9    -110.9    +11.1      --              0 router   9,492
2.0 baseline, 833 ps   sign-off, timing      -106.1    -106.1    +10.7      --              --         --
2.0 cells held         sign-off, timing      -1.4      -1.4      +10.7      --              --         --
2.0 final, 833 ps      finish, extracted     +27.4     0         +10.0      --              0 router   9,488
2.0 final, 833 ps      sign-off, full        +25.7     0         +9.8       --              0          9,321
2.1 trial A            detailed placement    -168.8    -2,030.1  +3.7       --              --         8,782
2.1 trial A            global route          +24.2     0         +10.9      74 tracks       --         9,495
2.1 trial A            finish, extracted     +17.5     0         +10.7      --              0 router   --
2.1 trial A            sign-off, full        +25.5     0         +10.6      --              0          9,309
2.1 trial B            global route          +22.1     0         +11.1      66 tracks       --         9,484
2.1 trial B            finish, extracted     +17.3     0         +11.6      --              0 router   --
2.1 trial C            global route          +22.9     0         +11.7      62 tracks       --         9,470
2.1 trial C            finish, extracted     +23.0     0         +10.5      --              0 router   --
2.1 final (trial B)    sign-off, full        +24.9     0         +11.1      --              0          9,312
2.3 trial 1            detailed route        --        --        --         --              32 router  --
2.3 trial 2            sign-off, partial     +27.8     0         +9.8       --              0 router   --
2.3 final (trial 3)    sign-off, full        +27.8     0         +9.8       --              0          9,321
2.1, corrected PHY     sign-off, routing     --        --        --         --              156        --
2.4 final              detailed route        --        --        --         --              0 router   --
2.4 final              sign-off, full        +24.9     0         +11.1      --              0          9,312
2.0, corrected PHY     sign-off, full        +25.7     0         +9.8       --              74         9,321
2.1, corrected PHY     sign-off, full        +24.9     0         +11.1      --              156        9,312
2.2, corrected PHY     sign-off, full        +27.9     0         +9.8       --              74         9,321
=====================  ====================  ========  ========  =========  ==============  =========  ==========

The ECO rows on extraction give the worst setup and hold slack at the six
flag registers that the ECO changes, from the ECO stage's own extraction at
SS and FF; the spare trials 1 and 2 were built from earlier forms of
``flow/eco_spares.tcl`` between 23:05 and 23:08, and their exact times
were not kept. The
ECO's sign-off row comes from the run of a scratch checkout of commit
a33c981 on the release 1.1 layout; the recorded run is listed in section 5.
Overflow counts the global-route edges over their adjusted capacity, all of
which still had free tracks. The sign-off DRC figure counts the markers of
rules that stock blocks do not break, on the 68 of 336 windows that the check
ran. The partial sign-off ran only slack and electrical, on a copy of the
11:58 layout built in the variant ``pass2`` with the same netlist. The
closure layout was built from a clean checkout of commit a8f4829 and is
recorded in ``closure.rst``. The layout with clock gate copies was built
from a clean checkout of commit 8f01b3d and is recorded in
``clock_gates.rst``. Its trial layouts, judged on the layout tool's timer
and not signed off, are listed in that record.
The rows of release 1.3 (22 December 2026) are recorded in ``recovery.rst``:
the baseline was built from a fresh clone of commit 10f2834, the trials in
scratch clones of the commits named there (flow timer at SS, not signed
off), trial F from commit 8f2a484 (its sign-off failed only on the RTL
check's reading of the old RTL and on the views to be released), and the
final layout from commit 99004ee. That final layout missed the area goal;
trials t12 to t17 (scratch clones of commit 4b434dd, section 3 of that
record) found the smaller gates, and the recovered layout, built from
commit 5b56307 in the main build folder, is the layout of release 1.3.
The t14 router markers were cleared by the finish stage's new round
(the row gives them before it).
The rows of release 2.0 (22 December 2026, main build folder) are
recorded in ``speed_grade.rst``: the baseline is the release 1.3 flow with
the 833 ps clock (commit cddb956 without its finish-stage change), the
second row holds every placed cell in the finish stage's hold repairs, and
the final layout adds the repair's padding limit (commit cddb956). The
sign-off timing rows ran only the timing checks. The flow's area rows
include tap and tie cells, which sign-off leaves out.
The rows of release 2.1 (23 December 2026, build folder ``build/compact``,
variants ``base``, ``d120`` and ``g32``) are recorded in ``compact.rst``:
trial A is the flow of commit d010282 in the compact outline, trial B adds
the tree's 120 um cluster span (commit 6778888) and is the final layout,
and trial C copies the clock gates for every 32 registers. Overflow counts
the global-route tracks over capacity at the end of global routing. Trial
A's sign-off failed only on the standard-cell power goal.
The rows of release 2.3 (24 December 2026, build folder
``build/metal_eco2``) are recorded in ``metal_eco2.rst``: trial 1 left 32
router markers between the grid's M5 and the new PHY obstruction, trial
2's partial sign-off (slack, electrical, frozen, routing, equiv, macros)
failed on one slew, and trial 3, built from commit 590c0b2, is the layout
of the release.
The rows of release 2.4 (24 December 2026, build folder
``build/metal_eco3``) are recorded in ``metal_eco3.rst``: the release 2.1
layout read with the corrected PHY abstract fails sign-off's routing
check with 156 markers against the macros, and the one ECO layout, built
from commit 79f2ca8 and signed off on the build of commit dc73d7b, is the
layout of the release.
The rows of releases 2.0, 2.1 and 2.2 with the corrected PHY abstract (25
December 2026, files of commit 21a77aa) are recorded in
``open_routing.rst``; their DRC column gives the routing check's markers
against the PHY macros, the only items open in those runs.

2 Records
=========

The first synthesis is recorded in ``first_synthesis.rst``, the layout runs
of the first full pass in ``first_full_pass.rst``, the closure of the macro
clocks, cell growth, spare cells and the three-cycle issue test in
``closure.rst``, the clock gate copies and the setup margin in
``clock_gates.rst``, the power and area recovery of release 1.3 in
``recovery.rst``, the 833 ps speed grade of release 2.0 in
``speed_grade.rst``, the compact derivative of release 2.1 in
``compact.rst``, the metal-only ECO of release 2.2 in ``metal_eco.rst``,
that of release 2.3 in ``metal_eco2.rst``, that of release 2.4 on the
derivative in ``metal_eco3.rst``, the routing misses of releases 2.0,
2.1 and 2.2 under the corrected PHY abstract in ``open_routing.rst``, and
the releases in ``release.rst``. The survivors of
the mutant draw with seed 1221 and the bench parts that catch them are
recorded in ``mutants.rst``.

3 RTL freeze
============

The RTL is frozen at commit aed42b8, the RTL that the first full pass took to
GDS. The full pass called for no RTL change: every register-to-register path
met timing, and the one structural finding (26 data bits of the register
port that no register holds) is a property of the register map, listed in
the sign-off configuration with its reason. Coverage (100% of lines and
branches) and mutants run in CI from this commit on. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded
here.

The changes after the freeze are listed below.

==========  ====================================================  =====================================================
Commit      Reason                                                Change
==========  ====================================================  =====================================================
29004e9     failing test: the protocol run's issue exactly three  (the test, kept in as a listed miss until the next
            cycles after its write sent unknown data in four      commit)
            states and the old burst in two
54702de     the test above                                        ``wdp_queue``: a read of the slot being written in the
                                                                  same cycle returns the written burst, held in a
                                                                  clock-gated 320-bit register, instead of the
                                                                  register files' undefined read-during-write data
f1fdff1     the gap in the checks of m+5 that the Design Plan     ``eco/rtl.patch`` (``rtl/`` unchanged):
            and the Interface Specification listed, closed for    ``wdp_queue`` checks the completing merge's slot as
            release 1.2                                           MERGING in the cycle before its pulse (``runs/eco.rst``)
10f2834     release 1.3: the mainline takes the release 1.2       the patches of ``eco/`` applied to ``rtl/``, ``tb/``
            function                                              and ``model/``; ``eco/`` removed
b4a18a8     power at the workload: the register files' clock      a clock gate for each register file and port; the
            pins drew 106 mW on every edge, and free-running      queue's slot state in gated groups of eight, the
            state and counter flops 1.9 mW                        tracker's flags in groups of four, each counter gated
99004ee     the RTL check's front end read arrays written under   each slot's state and each counter a register of its
            several gated clocks as memories                      own; no change of function
==========  ====================================================  =====================================================

With the change, every bench run passes in two and four states, and line
and branch coverage stay at 100% (443 lines, 130 branches), with 30 of 30
mutants and 20 of 20 control mutants caught (``make function``, run
``function_fix`` of 21 December 2026).

4 Recorded figures
==================

``runs/signoff.csv`` is written by the sign-off command with
``--record`` and holds the main figures of each configuration under its
name. The rows of ``wdp`` come from the layout of release 1.1 (commit
8f01b3d, run record Clock gate copies) and those of ``wdp-eco`` from the
ECO layout of release 1.2, written by ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of commit f8c3e9c on 22 December
2026 (run record ECO, section 6), which left the rows of ``wdp``
unchanged. The record check holds later runs within 2% of them.

Release 1.3 replaced the rows of ``wdp`` with those of its final layout,
twice: first with the candidate's (``make signoff SIGNOFF_ARGS=--record``
on the build of commit 99004ee, committed in f00e520), then with the
recovered layout's (the same command on the build of commit 5b56307, 22
December 2026; run record Release 1.3, power and area recovery,
section 4). Release 2.0 replaced them with those of its 833 ps layout
(the same command on the build of commit 0e24b0f, 22 December 2026; run
record Release 2.0, section 3). The rows of ``wdp-eco`` stay as release 1.2's
figures; the configuration that compared them left the mainline with the
ECO path. The rows of ``wdp-compact`` come from the layout of release 2.1
(``make LAYOUT=compact signoff SIGNOFF_ARGS=--record`` on the build of
commit 6778888, 23 December 2026; run record Release 2.1, section 3), and
left the rows of ``wdp`` unchanged. The rows of ``wdp-metal-eco`` come
from the release 2.2 layout (run record Release 2.2, section 4.1), and
those of ``wdp-metal-eco2`` from the release 2.3 layout (``make
eco2-signoff SIGNOFF_ARGS=--record`` on the build of commit 590c0b2, 24
December 2026; run record Release 2.3, section 4.1). The rows of
``wdp-metal-eco3`` come from the release 2.4 layout (``make eco3-signoff
SIGNOFF_ARGS=--record`` on the build of commit dc73d7b, 24 December 2026;
run record Release 2.4, section 4.1).

5 Sign-off from a clean checkout
================================

``make signoff`` was run in a fresh clone of commit e239c14 with an empty
build folder on 21 December 2026. It rebuilt the layout to GDS (same cell
count, slacks and drop as the recorded run) and the sign-off command ended
with SIGNOFF PASS: 29 checks passed and frozen, antenna, rebuilt, levels and
faults did not apply. The project's own checks passed on the same layout:
16 chains of up to 865 flops shifted with no error, no control output
unknown after reset on the RTL and the final netlist, the PHY's internal
clock 14.9 ps from the register mean at SS (15 ps allowed; 54.1 ps at FF,
reported), the register files 41 to 58 ps early at SS, and an SLVT share of
5.2%. The whole target took 44 minutes on 8 threads.

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit
a8f4829 with an empty build folder on 21 December 2026. The layout and the
hand-off views took about 7 minutes on 8 threads and the sign-off command
38.5 minutes. It ended with SIGNOFF PASS: 28 checks passed, and lock,
frozen, antenna, levels, faults and record did not apply (the clone stood
outside the folder that holds the lock, and the run wrote the record in
place of comparing it). The project's own checks all passed. A first call
of the same target with both ``--record`` and ``--release`` was refused by
the sign-off command, which writes a record only in a run of its own.
