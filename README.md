# Heinola-WDP

Heinola-WDP is the link-ECC write and read data path of a two-channel
LPDDR5X memory controller, implemented flat in ASAP7 at 1.2 GHz (833 ps)
for the LPDDR5X-9600 grade since release 2.0; the same views serve the
LPDDR5X-8533 grade at 1.067 GHz (937 ps). Each channel checks and corrects
(72,64) SEC-DED write bursts from the scheduler, queues 128 of them in five
128x64 register files, completes masked writes by a merge with the old
burst held in four 64x64 register files, and sends each issued burst to its
PHY DFI data-path macro with a (136,128) link code per byte lane on DMI.
Read bursts come back link-checked, corrected and folded into the fabric
code. The block has 52,201 cells at synthesis (release 2.0 synthesis, both
layouts), 18 SRAMs and two PHY black boxes, one clock and a 32-bit register
port. It is built in two outlines from the same synthesis: the 5:3
outline of release 2.0 and the compact outline of about 4:3 of release
2.1. Each layout was then changed on metal only, to release 2.3 (by way of
release 2.2) and to release 2.4, and the chip takes release 2.3 or
release 2.4.

![Release 2.0 (left, 230.6 x 139.3 um) and release 2.1 (right, 190.8 x 139.3 um) at the same scale: register files, PHY macros on the south edge, clock wires](runs/compact_small.png)

## Sign-off of the five configurations

Each configuration signs off one layout, and all read the corrected PHY
abstract. On the files of commit 21a77aa, built from an empty build
folder (25 December 2026, `runs/open_routing.rst`):

| Release | Command | Verdict | Open items |
|---|---|---|---|
| 2.3 (the chip's, 5:3) | `make eco2-signoff` | SIGNOFF PASS | none |
| 2.4 (the chip's, compact) | `make eco3-signoff` | SIGNOFF PASS | none |
| 2.0 | `make signoff` | SIGNOFF OPEN | routing: 74 markers against the PHY macros |
| 2.1 | `make LAYOUT=compact signoff` | SIGNOFF OPEN | routing: 156 markers against the PHY macros |
| 2.2 | `make eco-signoff` | SIGNOFF OPEN | routing: 74 markers against the PHY macros |

The layouts of releases 2.0, 2.1 and 2.2 were routed against the release
2.0 abstract and keep block wires over the macros (147 shapes of 48 nets
in 2.0 and 2.2, 291 of 92 in 2.1). They stay as released, since releases
2.3 and 2.4 are metal-only ECOs of them, so these routing items are misses
of those releases, each rule a row of `signoff/pending` with its count;
every other check passes on them. Releases 2.3 and 2.4 route those nets
again and pass.

## Release 2.4

Release 2.4 is the compact derivative of release 2.1 with the two faults
of release 2.3's list that it keeps mended, in one metal-only ECO of the
routed release 2.1 layout (`runs/metal_eco3.rst`):

- a merge whose old burst was uncorrectable counted `MRG_POISON`, though
  it writes no word; `event_poison` of both channels' merge units now
  needs `!stage_failed_q[5]`, as in release 2.3;
- the layout, routed against the old PHY abstract, had 291 shapes of 92
  nets over the macros (M5 in the north pin rows, and an M4 wire on
  `u_phy1`), which sign-off's routing check marks as 115 shorts on M5 and
  one on M4 when it reads the corrected abstract. The release 2.4 layout
  has no block wire over the macros on M1 to M5 other than pin
  connections.

The `UE_SEEN` bits and the `ID` value of releases 2.2 and 2.3 are not part
of it (Interface Specification, section 10.7). The change stands as
patches in `eco3/` on `rtl/`, `tb/` and `model/` at release 2.0 (`make
eco3-src`); `make eco3-layout` builds the layout in `build/metal_eco3` from
the release 2.1 layout, read with the corrected abstract, and `make
eco3-signoff` signs it off under `signoff/wdp_metal_eco3.toml` (name
`wdp-metal-eco3`) and runs the own checks. 4 spare cells take the change,
no cell is added, removed, resized or moved, and 113 nets are routed
again (plan 104, Design Plan, section 7.6), on twelve masks (V1 to M7).
The bench run `poison_failed` fails on the release 2.1 RTL at 48 and 16
tracker entries and passes on release 2.4 (`make eco3-bench-before` in
CI); `check-macro-wires` fails on the release 2.1 DEF and passes on the
release 2.4 DEF. The Integration Notes, section 16, say what the chip
takes.

The release 2.4 figures come from `make eco3-signoff SIGNOFF_ARGS=--record`
on the build of commit dc73d7b, which ended SIGNOFF PASS (30 passed) with
every own check passing (`runs/metal_eco3.rst`, section 4.1, and the
`wdp-metal-eco3` rows of `runs/signoff.csv`): die 26,579.7 um2, setup
+24.9 ps, hold +31.0 ps at SS and +11.1 ps at FF, 146.4 mW at the workload
(19.6 mW in standard cells), cell area 9,311.7 um2, static drop 2.01%,
signal wire 561,957 um, 30 of 30 and 20 of 20 mutants caught.

![Release 2.4: the used spares and the nets routed again](runs/metal_eco3.png)

Open for release 2.4: no sign-off mutant falls on the changed term, so
the failing bench run is the only evidence that the bench sees it;
`FIRST_ERR` cannot show the fault (the counters do); `ID` stays
0x5744_0001, so software cannot tell 2.4 from 2.1; the abstract's pin
channels assume minimum-width PHY metal beside the pins; no ATPG run was
made; the mask list was not minimized; the configuration of release 2.1
(`signoff/wdp_compact.toml`) ends SIGNOFF OPEN on the routing check of its
own layout, which keeps the wires over the macros (156 markers, rows of
`signoff/pending`); and the items of release 2.1 below stand
(`runs/metal_eco3.rst`, section 6). The release 2.1 files of the
derivative (`flow/config_compact.mk`, `signoff/wdp_compact.toml`,
`release/compact/`) stay, since release 2.4 is built on that layout.
Release 2.4 is the commit tagged `v2.4` (ddd145a). Its release run on a
clean checkout built the release 2.1 layout and release 2.4 from an empty
build folder, ended SIGNOFF PASS `wdp-metal-eco3` under the release bars
(31 passed) with every own check passing, and gave the recorded build's
layout and 15 hand-off views byte for byte (`runs/release.rst`, section 1,
added after the tag).

## Release 2.3

Release 2.3 mends three faults in one metal-only ECO of the routed
release 2.2 layout (`runs/metal_eco2.rst`, section 1):

- a merge whose old burst was uncorrectable counted `MRG_POISON`, though
  it writes no word (releases 1.0 to 2.2 and the derivative 2.1);
- a write to `STATUS` cleared both `UE_SEEN` bits whatever the data, so
  the documented handler lost an event between its read and its write
  (release 2.2); the bits are now write 1 to clear, and the handler writes
  back the value it read (Interface Specification, sections 10.2, 10.6 and
  10.7);
- the PHY macro abstract left M4 and M5 tracks open over the macro, and the
  released layouts route 48 nets on M5 over the macros' north pin rows
  (releases 1.0 to 2.2 and the derivative 2.1). The corrected abstract
  (`views/phy_dfi_dp.lef`, Integration Notes, section 3) obstructs M1 to
  M5 but for the pins and the supply strips, and the release 2.3 layout
  has no block wire over the macros on M1 to M5 other than pin
  connections.

The change stands as patches in `eco2/`, applied after those of `eco/`
(`make eco2-src`); `make eco2-layout` builds the layout in
`build/metal_eco2` from the release 2.2 layout, read with the corrected
abstract, and `make eco2-signoff` signs it off under
`signoff/wdp_metal_eco2.toml` (name `wdp-metal-eco2`) and runs the own
checks. 8 spare cells take the change, no cell is added, removed, resized
or moved, and 82 nets are routed again, on the same twelve masks as
release 2.2 (V1 to M7). The patch is derived in the Design Plan, section
7.5, and the Integration Notes, section 15, say what the chip takes. Each
fault has a test that fails on release 2.2 and passes on release 2.3 (the
bench runs `poison_failed` and `status_handler`, `make eco2-bench-before`
in CI, and the own checks `check-phy-abstract` and `check-macro-wires`);
their failing lines are in the run record, section 2.

The layouts of releases 2.0 to 2.2 were routed against the old abstract,
which the generator still writes to `views/phy_dfi_dp_rel20.lef` so that
they rebuild unchanged, and they keep the faults above. The release 2.2
patches, bench and targets (`eco/`, `make eco-*`) stay, since release 2.3
is built on their layout; CI runs the release 2.3 bench in place of the
release 2.2 one.

The release 2.3 figures come from `make eco2-signoff SIGNOFF_ARGS=--record`
on the build of commit 590c0b2, which ended SIGNOFF PASS (30 passed) with
every own check passing (`runs/metal_eco2.rst`, section 4.1, and the
`wdp-metal-eco2` rows of `runs/signoff.csv`): setup +27.8 ps, hold +21.7 ps
at SS and +9.8 ps at FF, 145.2 mW at the workload (19.0 mW in standard
cells), cell area 9,321.2 um2, static drop 2.13%, signal wire 569,813 um,
30 of 30 and 20 of 20 mutants caught.

Open for release 2.3: `FIRST_ERR` cannot show the `MRG_POISON` fault (the
counters do); `ID` stays 0x5744_0002, so software cannot tell 2.3 from
2.2; the abstract's pin channels assume minimum-width PHY metal beside the
pins, which the PHY's own layout must confirm; the derivative 2.1 keeps
the faults, which release 2.4 mends (see above); the configurations
of releases 2.0, 2.1 and 2.2 read the corrected abstract, so their full
sign-off ends SIGNOFF OPEN on the routing check of those wires, listed in
`signoff/pending` (see Sign-off of the five configurations); and the items of release 2.2 below stand except those
it closes (`runs/metal_eco2.rst`, section 6). Release 2.3 is the commit
tagged `v2.3` (4ef9b35). Its release run on a clean checkout built releases
2.0, 2.2 and 2.3 from an empty build folder, ended SIGNOFF PASS
`wdp-metal-eco2` under the release bars with every own check passing, and
gave the recorded build's layouts and 15 hand-off views byte for byte
(`runs/release.rst`, section 2, added after the tag).

## Release 2.2

Release 2.2 adds the uncorrectable-error summary bits `UE_SEEN` to
`STATUS` (bit 1 for channel 0, bit 9 for channel 1) and reads `ID` as
0x5744_0002 (Interface Specification, sections 10.6 and 10.7). It is a
metal-only ECO of the routed release 2.0 layout: 18 spare cells of five
groups take the change, no cell is added, removed, resized or moved, and
42 nets are routed again, on twelve masks (V1 to M7; M1, the base layers
and the grid's layers M8, V7, V8 and M9 are unchanged). `rtl/`, `tb/` and
`model/` stay at release 2.0, and the change stands as patches in `eco/`
(`make eco-src`); `make eco-layout` builds the ECO layout in
`build/metal_eco` from the release 2.0 layout, and `make eco-signoff`
signs it off under `signoff/wdp_metal_eco.toml` (name `wdp-metal-eco`).
Releases 2.0 and 2.1 build as before (their sign-off since release 2.3: see above). The compact derivative
does not take the change. The patch is derived in the Design Plan,
section 7.4, and its trials, figures, mask list and pictures are in
`runs/metal_eco.rst`; the Integration Notes, section 14, say what the
chip takes.

The figures below come from the recorded sign-off runs: release 2.0 on
the build of commit 0e24b0f, release 2.1 on the build of commit 6778888,
and release 2.2 from `make eco-signoff SIGNOFF_ARGS=--record` on the build
of commit 895254b with the bench patches of dbfa652 (`runs/metal_eco.rst`,
section 4.1), all in `runs/signoff.csv`. All three ended SIGNOFF PASS, and
every own check passed.

| Figure | Goal | Release 2.0 (5:3) | Release 2.1 (4:3) | Release 2.2 (ECO of 2.0) |
|---|---|---|---|---|
| Cells added, removed, resized, moved | 0 each (2.2) | | | 0, 0, 0, 0 |
| Nets routed again | at most 150 (2.2) | | | 42 |
| Die area | 32,132 (2.0, 2.2), 26,700 (2.1) um2 | 32,131.9 um2 | 26,579.7 um2 | 32,131.9 um2 |
| Period in `func` | at most 833 ps | 833 ps | 833 ps | 833 ps |
| Setup slack at SS | at least 0 | +25.7 ps | +24.9 ps | +27.9 ps |
| Hold slack at SS and FF | at least 0 | +21.4, +9.8 ps | +31.0, +11.1 ps | +21.4, +9.8 ps |
| Power at the workload | at most 150 mW | 146.0 mW | 146.4 mW | 145.2 mW |
| Standard cells | at most 20.0 mW | 19.2 mW | 19.6 mW | 19.0 mW |
| Cell area | at most 9,600 um2 | 9,321.2 um2 | 9,311.7 um2 | 9,321.2 um2 |
| Static IR drop, worse rail | at most 3% (21 mV) | 2.13% | 2.01% | 2.13% |
| Signal wire | reported | 568,868 um | 561,840 um | 569,384 um |

Open for release 2.2: the derivative stays at release 2.0; only one
sign-off mutant falls in the new logic; no ATPG run was made, and the two
new flops are out of the scan chains; the own reset and clock checks leave
the spare cells out by name; the mask list was not minimized (a route
below M5 was not tried); and the items of release 2.0 below stand
(`runs/metal_eco.rst`, section 6). Release 2.2 is the commit tagged `v2.2` (127a4fe). Its release run on a
clean checkout of that commit ended SIGNOFF PASS for all three
configurations, with every own check passing (`runs/release.rst`,
section 3, added after the tag).

## Release 2.1

Release 2.1 lays the release 2.0 netlist, pins, pin order, modes, bench
and constraints out in a die of 190.782 x 139.320 um, 39.852 um narrower,
at 64.01% starting utilization, for a narrower slot in the chip. Release
2.0 stays as released and rebuilds byte for byte from the same checkout.
One set of scripts builds both: `make` builds release 2.0 and `make
LAYOUT=compact` the derivative, each with its own settings, build folder,
hand-off views and sign-off configuration (`signoff/wdp.toml`,
`signoff/wdp_compact.toml`). The floorplan, its trials and its closure are
recorded in `runs/compact.rst`; the Design Plan, section 7.3, derives the
outline, and the Integration Notes, section 11, say what the chip does
differently.

The figures below come from the recorded sign-off runs of both layouts:
release 2.0 from `make signoff SIGNOFF_ARGS=--record` on the build of
commit 0e24b0f (`runs/speed_grade.rst`, section 3), release 2.1 from `make
LAYOUT=compact signoff SIGNOFF_ARGS=--record` on the build of commit
6778888 (`runs/compact.rst`, section 3), both in `runs/signoff.csv`. Both
ended SIGNOFF PASS, and every own check passed.

| Figure | Goal | Release 2.0 (5:3) | Release 2.1 (4:3) |
|---|---|---|---|
| Die area (`die_area_um2`) | at most 32,132 (2.0), 26,700 (2.1) | 32,131.9 um2 | 26,579.7 um2 |
| Starting utilization (own floorplan check) | 50 to 56% (2.0), 63 to 65% (2.1) | 52.85% | 64.01% |
| Period in `func` | at most 833 ps | 833 ps | 833 ps |
| Setup slack at SS | at least 0 | +25.7 ps | +24.9 ps |
| Hold slack at SS and FF | at least 0 | +21.4 ps SS, +9.8 ps FF | +31.0 ps SS, +11.1 ps FF |
| Power at the workload (`power_mw`) | at most 150 mW | 146.0 mW | 146.4 mW |
| Standard cells (`power_mw - macro_power_mw`) | at most 20.0 mW | 19.2 mW | 19.6 mW |
| Cell area (`cell_area_um2`) | at most 9,600 um2 | 9,321.2 um2 | 9,311.7 um2 |
| Static IR drop, worse rail | at most 3% (21 mV) | 2.13% (14.9 mV) | 2.01% (14.1 mV) |
| SLVT share (own design-figures check) | at most 25% of cells | 2.3% | 2.7% |
| Placed cells | about 50,000 (limit 100,000) | 60,762 | 60,831 |
| Signal wire | reported | 568,868 um | 561,840 um |

Release 2.1 is the commit tagged `v2.1` (c372d9f). Its release run, `make
signoff SIGNOFF_ARGS=--release` and `make LAYOUT=compact signoff
SIGNOFF_ARGS=--release` side by side on a clean checkout of that commit
(32 minutes from an empty build folder), ended SIGNOFF PASS for both
configurations with 30 checks passed each, and every own check and
hand-off check passed. Release 2.0 rebuilt from it with its final DEF and
all 15 hand-off views byte for byte those of its release, and the
derivative with those of its recorded build (`runs/release.rst`, section
4, added after the tag). Release 2.0 is the commit tagged `v2.0`
(bac5dc5).

## Targets and results

The table holds each target of the specification against the measured
figure of the release 2.0 layout, from the recorded sign-off run of the
build of commit 0e24b0f (`runs/signoff.csv`, `runs/speed_grade.rst`,
section 3) and the project's own checks on that layout. The release 2.1
layout meets every one of them as well (table above, `runs/compact.rst`,
section 3), with its own outline. Figures that rest
on the typical-only register-file views (their timing, power and IR drop)
are estimates.

| Target | Specification | Measured |
|---|---|---|
| Clock | 937 ps (1.067 GHz), scan shift 10 ns; 833 ps (1.2 GHz) from release 2.0 | met at 833 ps in `func` and at 10 ns in `shift` |
| Setup slack, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | at least 0 | +25.7 ps (`func`, 833 ps) |
| Hold slack, SS and FF, 8 ps uncertainty | at least 0 | +21.4 ps SS, +17.4 ps TT, +9.8 ps FF |
| Write issue to first DFI beat | at most 5 cycles | 5 |
| Macro read data to scheduler port | at most 6 cycles | 5 |
| Ingress per channel | 1 burst a cycle | 1.000 (unmasked stream; 0.883 with 12% masked writes) |
| Drain per channel | 1 burst every 2 cycles | 0.500 |
| Static IR drop per rail, with macro and SRAM currents | at most 3% (21 mV) | 2.13% (14.9 mV) on the worse rail |
| SLVT share | at most 25% of cells | 2.3% (own design-figures check) |
| Signal layers, supply layers | M1 to M7, M8 and M9 | as specified |
| Die area | at most 32,132 um2 | 32,132 um2 (230.634 x 139.320 um) |
| Cells | about 50,000 (limit 100,000) | 52,201 at synthesis, 60,762 placed with scan, tree, repair and spares |
| North pins | 1,300, wide buses byte-interleaved | 1,300, 1,216 wide pins in order |
| DRC (no class beyond a stock block's), LVS | clean | 0 judged markers on 68 of 336 windows, LVS pass |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 30 of 30 mutants and 20 of 20 control mutants in the recorded run (an earlier draw on this RTL: 28 of 30 and 18 of 20, four enables held on, `runs/recovery.rst` 2.2) |

## Status and open items

The RTL was frozen at commit aed42b8 and changed after the freeze for a
failing test, for the release 1.2 check (folded into `rtl/` in release
1.3) and for the clock gating of release 1.3 (`runs/README.rst`, section
3). Releases 2.0 and 2.1 changed no RTL. The items below stay open or are
known limits.

- The layouts of releases 2.0, 2.1 and 2.2 keep block wires over the PHY
  macros, and their sign-off ends SIGNOFF OPEN on the routing check: 74
  markers for 2.0 and 2.2, 156 for 2.1, one row of `signoff/pending` for
  each rule (see Sign-off of the five configurations, and
  `runs/open_routing.rst`). The chip takes release 2.3 or 2.4.

- Release 2.1 meets the standard-cell power goal with 0.43 mW to spare. Its
  tree takes a wider sink cluster span than the tree builder's own, chosen
  on the layout tool's power report with sign-off's activity
  (`runs/compact.rst`, section 2.3).
- The release 2.1 global route left 66 tracks over capacity (50 in release
  2.0), all horizontal, 29 of them in the north band where the interleaved
  buses cross between the halves; detailed routing cleared them. The
  congestion picture of the record is the placement's estimate, since the
  picture tool reads no global routes.
- The RTL check of the release 2.1 layout leaves 1,323 of 47,543 compare
  points to random cycles, for the cause given below for release 2.0.

- The RTL check of the release 2.0 layout proved all but 1,317 of 47,543
  compare points; those, behind the ECC parity trees, rest on 20,000
  random cycles, as its note says. The note has stood since release 1.0:
  synthesis orders each parity tree its own way and the check's bounded
  proof passes leave them open. CI's equivalence proof of the placed
  netlist decides their function at every output and macro pin, not
  register by register (`runs/speed_grade.rst`, section 3.4).
- Four mutants that hold a clock gate's enable on survive the earlier draw
  on the release 1.3 RTL; they change only power, which no functional
  bench sees (`runs/recovery.rst`, section 2.2).

- The (72,64) and (136,128) check matrices and the burst-to-lane mapping
  are the project's own. The scheduler's specification and the LPDDR5X
  device datasheet, which must confirm them, are not available
  (`signoff/pending`, Interface Specification section 5.5).
- At 833 ps the worst setup ends are the read tracker's paths from
  `chC_rdcmd_valid` (+25.7 ps). The merge's SEC-DED decisions (+41.0 ps)
  still part from their launch registers below a common leaf buffer, which
  costs them about 17 ps; a clock branch of their own was not tried
  (`runs/speed_grade.rst`, section 2.2).
- The standard-cell power goal of release 2.0 is met with 0.84 mW to
  spare, and power rests on the typical-only register-file views.
- Hold cells on input ports (151.1 um2 in release 2.0, 225 um2 before the
  delay cells) stay: the minimum input delay of 0 ps against the mean
  register arrival holds them, and earlier input-register clocks failed
  (`runs/recovery.rst`, section 2.3).
- The DRC deck ran on 68 of the die's 336 windows (0 judged markers), and
  LVS and DRC take the register files and PHY macros as black boxes at
  their LEF pins.
- The PHY's internal clock stands 43.3 ps from the mean register arrival at
  FF, because the macro's 90 ps does not scale with the tree (reported; the
  fast-corner hold check passes).
- The block's Liberty models leave out the clock-tree credit that an output
  path shares with its reference register, so they read outputs 13 to 32 ps
  (SS) more pessimistic than flat timing (Integration Notes, section 9).
- Mutant 22 of the draw with seed 1221 (the queue's reset of
  `event_merge_state` lost) survives. It shows only after a reset pulse of
  one cycle, and the specification asks for four (`runs/mutants.rst`).
  The bench never saturates the RD_CE, RD_UE, MRG_UE and MRG_POISON
  counters.
- The ECO's first-error log check after a failing merge accepts any of the
  three events that meet there, whose order the specification leaves free
  (`runs/eco.rst`, section 2).
- Known limits of the design, listed in the Design Plan section 11.3 and
  the Interface Specification: a poisoned word loses its poison at the
  drain; a merge fails as a whole when one lane of the old burst is
  uncorrectable; the (136,128) code corrects single errors only and
  miscorrects most double errors in a lane. Release 1.1 does not flag a
  write sent in the cycle before a failing merge's `chC_merge_valid`;
  release 1.2 does.

## Earlier releases

### Release 2.0

Release 2.0 closes the release 1.3 function, pins, outline and bench at
833 ps, with the same uncertainty, derates and port budgets. The RTL is
unchanged. Synthesis and repair at the new clock closed every path that the
release 1.3 layout would have failed; the one miss of the unchanged flow
came from the hold repair on the routed layout, which made a port path's
buffer a delay cell, and that repair now only adds delay cells where hold
misses its margin (`runs/speed_grade.rst`, sections 1 and 2).

The figures below come from `make signoff SIGNOFF_ARGS=--record` on the
build of commit 0e24b0f (`runs/signoff.csv`, `runs/speed_grade.rst`,
section 3), which ended SIGNOFF PASS with 29 checks passed and every own
check passed; release 1.3's come from its recorded run.

| Figure | Goal | Release 1.3 (937 ps) | Release 2.0 (833 ps) |
|---|---|---|---|
| Period in `func` | at most 833 ps | 937 ps | 833 ps |
| Setup slack at SS | at least 0 | +46.1 ps | +25.7 ps |
| Hold slack at SS and FF | at least 0 | +11.0 ps | +9.8 ps |
| Power at the workload (`power_mw`) | at most 150 mW | 139.9 mW | 146.0 mW |
| Standard cells (`power_mw - macro_power_mw`) | at most 20.0 mW | 17.1 mW | 19.2 mW |
| Cell area (`cell_area_um2`) | at most 9,600 um2 | 9,308.6 um2 | 9,321.2 um2 |

The same layout draws 140.1 mW at 937 ps (`make power-periods`). The block
LEF is byte for byte that of release 1.3; the netlist, timing views, SPEF
and GDS are new (Integration Notes, section 12). Release 2.0 is the commit
tagged `v2.0` (bac5dc5). Its release run, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of that commit (23.5 minutes
from an empty build folder), ended SIGNOFF PASS with 30 checks passed,
every own check passed, and all 15 hand-off views equal to those of the
recorded build byte for byte (`runs/release.rst`, section 5, added after
the tag).


### Release 1.3

Release 1.3 builds the release 1.2 function again with less power and
area, at the same clock, outline, pins and bench. The release 1.2 patches
are folded into `rtl/`, `tb/` and `model/`, and `make signoff` builds and
signs off one layout under `signoff/wdp.toml`. Each register file's read
and write clocks now pass a clock gate driven by the port's enable, the
queue's slot state, the tracker's flags and the error counters take gated
clocks, hold repair uses delay cells, one tie cell serves each register
file, synthesis and layout use the smallest drive strengths that the
platform bars by default, repair keeps 10 ps of margin with power recovery
after it, and the spare groups hold an AND3 and an XNOR2 in place of a
NAND2, a NOR2 and an inverter. The measures, the trials and their gains
are recorded in `runs/recovery.rst`.

The figures below come from the sign-off run of the final layout, built
from commit 5b56307 with `--record` (`runs/recovery.rst`, section 4);
release 1.2's come from its recorded run.

| Figure | Goal | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Power at the workload (`power_mw`) | at most 160 mW | 217.5 mW | 139.9 mW |
| Standard cells (`power_mw - macro_power_mw`) | at most 19.4 mW | 21.6 mW | 17.1 mW |
| Cell area (`cell_area_um2`) | at most 9,350 um2 | 9,838 um2 | 9,308.6 um2 |
| Setup slack at SS | at least +20 ps | +54.2 ps | +46.1 ps |
| Hold slack at SS and FF | at least 0 | +9.8 ps | +11.0 ps |

That run ended SIGNOFF PASS (29 checks passed), and every own check and
hand-off check passed. A first release 1.3 candidate (commit a6c98b3, layout
of commit 99004ee) missed the area goal with 9,677.5 um2 after three
attempts, and its release run failed on that goal alone (`runs/release.rst`,
section 7); the smaller gates met it (`runs/recovery.rst`, sections 2.9
and 3). The block LEF is byte for byte that of release 1.2; the netlist,
timing views, SPEF and GDS are new (Integration Notes, section 13).

Release 1.3 is the commit tagged `v1.3` (ddb6a36). Its release run, `make
signoff SIGNOFF_ARGS=--release` on a clean checkout of that commit (24.6
minutes from an empty build folder), ended SIGNOFF PASS with 30 checks
passed, every own check passed, and all 15 hand-off views equal to those
of the recorded build byte for byte (`runs/release.rst`, section 6).

A checkout of `v1.2` still builds both of its layouts, but its lock check
now fails there: the lock holds the release 1.2 bench in `tb/`, and that
checkout keeps it as a patch in `eco/`.

### Release 1.2

Release 1.2 (tag `v1.2`, rebuilt from that tag) adds a protocol check as
an ECO on the signed-off layout of release 1.1. A merge is now in flight until its `chC_merge_valid` pulse, so
a write, a merge notice or an issue of the completing merge's slot in the
cycle before the pulse is flagged (WRITE_BUSY, MERGE_STATE, ISSUE_STATE),
counted and logged; release 1.1 checked those events against the merge's
outcome, which the scheduler cannot know yet (Interface Specification,
section 7.1). At that tag the RTL, bench and model of release 1.1 stay in
`rtl/`, `tb/` and `model/`, and the change stands as patches in `eco/`,
which make applies to a copy; its `make signoff` rebuilds release 1.1,
applies the ECO to its routed database and signs off both layouts, each
under its own configuration.

The spare groups could not build the change in time (three trials missed
setup by 268 to 506 ps), so the ECO adds 68 cells in free sites beside the
queue registers, keeps every other cell in place, and routes 147 nets
again. The LEF and pins are unchanged; the netlist, SPEF, GDS and Liberty
views are new, and setup slack went from +56.5 to +54.2 ps. The ECO, its
trials and its checks are recorded in `runs/eco.rst`. Release 1.2 is the
commit tagged `v1.2`; its release run, `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of that commit, is recorded in
`runs/release.rst` (section 8), added after the tag.

### Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its layout is the one that
`make signoff` built from a clean checkout of commit 8f01b3d, where the full
sign-off gave SIGNOFF PASS (29 checks passed, the rest not applicable) and
every one of the project's own checks passed; that run wrote
`runs/signoff.csv`, and the figures below come from it. The release run of
`make signoff SIGNOFF_ARGS=--release` on a clean checkout of the tagged
commit is recorded in `runs/release.rst`, added after the tag. The pictures of
that layout are in `runs/` (`release.png`, `release_density.png`).

Release 1.1 changes the clock structure of release 1.0 (tag `v1.0`). Each
clock gate with more than 24 registers is copied beside its registers
before the tree is built, so that neighbouring registers behind different
gates share the tree down to its leaves, and repair keeps a setup margin
of 30 ps. No worst setup path passes a hold buffer any more (40 of the 50
worst did), register-to-register hold buffers fell from 1,840 to 578,
setup slack rose from +49.7 to +56.5 ps, and clock power rose by 2.3 mW
(`runs/clock_gates.rst`). The RTL, ports, outline and power grid are those
of release 1.0. In the block LEF the 32 scan pins moved along the west
edge, since each stands level with an end of its chain, and every other pin
stayed; the Liberty views and the spare cells' places changed.

Closed in release 1.0: the outline as a locked goal, macro clocks set on
the extracted layout, scan chains by clock gate and `scan_en` held in the
functional mode, port buffers at their pins, 56 spare groups, the queue's
read-during-write forwarding with its test, and hand-off views checked
against the layout with a manifest (`runs/closure.rst`).

Open: the check matrices await confirmation (below); the SEC-DED decision
paths still part from their capture clock near the root of the tree
(`runs/clock_gates.rst`, section 7); DRC ran on part of the die and takes
the macros as black boxes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Interface Specification, Design Plan (floorplan, clocking, budgets), Integration Notes, Design Review Record |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and its generated known codewords |
| `model/` | Python reference model of both codes and one channel, with its tests; `model/protocol/` holds the Murphi models |
| `views/` | PHY macro LEF and Liberty (generated by `views/gen_phy_views.py`), PHY behavioural model, SRAM models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout settings and hooks (floorplan, macros, pins, power grid, scan, ties, clock tree, spares, routing, views) |
| `scripts/` | pin order, floorplan and hand-off checks, cell classes, the project's own sign-off checks |
| `signoff/` | the sign-off configurations (`wdp.toml` for release 2.0, `wdp_compact.toml` for release 2.1, `wdp_metal_eco.toml` for release 2.2, `wdp_metal_eco2.toml` for release 2.3 and `wdp_metal_eco3.toml` for release 2.4, all including `wdp_common.toml`), locked limits and the list of open items |
| `eco/`, `eco2/`, `eco3/` | the patches of releases 2.2, 2.3 and 2.4 on `rtl/`, `tb/` and `model/`, their spare-cell patches and design files |
| `release/` | the released block LEF (unchanged since release 1.1), Liberty models and spare list of release 2.0, and in `release/compact/`, `release/metal_eco/`, `release/metal_eco2/` and `release/metal_eco3/` those of releases 2.1, 2.2, 2.3 and 2.4 |
| `runs/` | table and records of the runs |
| `tools/` | everything that names a tool: synthesis script, make include, equivalence driver, versions |

## Use

The tools are named in `tools/README.rst`. The sign-off command `signoff`
is a required tool: only its verdict SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` (run by `.ci/run`) | specification tables, reference model tests, bench, coverage and mutants, four-state bench, the release 2.3 and 2.4 model tests and benches (also on the release 2.2 and 2.1 RTL, where their new runs must fail), the PHY abstract checks and their self-tests, and for each layout the flow through placement with its checks, equivalence and early sign-off |
| `make eco2-layout`, `make eco2-signoff` | the release 2.3 layout in `build/metal_eco2`, its hand-off views, sign-off and own checks (`make eco2-paths`, `eco2-picture`, `eco2-macro-pictures` read its results) |
| `make eco3-layout`, `make eco3-signoff` | the release 2.4 layout in `build/metal_eco3` from the release 2.1 layout, its hand-off views, sign-off and own checks (`make eco3-paths`, `eco3-picture`, `eco3-macro-pictures` read its results) |
| `make check-phy-abstract`, `make check-macro-wires` | the PHY abstract, and the block wires over the PHY macros in a DEF (`MACRO_WIRES_DEF`), with `-selftest` targets |
| `make model` | the protocol models, outside CI |
| `make signoff` | builds the release 2.0 layout from a clean checkout to GDS, writes the hand-off views, and runs the full sign-off and the project's own checks (`SIGNOFF_ARGS=--release` for the release bars, `--record` to write `runs/signoff.csv`); it ends SIGNOFF OPEN on the routing items of `signoff/pending` |
| `make LAYOUT=compact ...` | any layout target for the release 2.1 derivative, in `build/compact` (`make LAYOUT=compact signoff` signs it off under `signoff/wdp_compact.toml` and ends SIGNOFF OPEN on the routing items of `signoff/pending`) |
| `make grt`, `make class-paths-grt` | the flow up to global routing, and the worst path of each class on its routes |
| `make layout-pair` | both final layouts at the same scale, with their density and congestion maps |
| `make gate-enables`, `make final-picture` | the register-file clock gates' enable slack at SS at each gate's own clock arrival, and pictures of the final layout |
| `make handoff`, `make handoff-checks` | the hand-off views and manifest under `build/handoff/` (`build/compact/handoff/` for release 2.1), and their checks against the layout |
| `make cell-classes`, `make path-clocks`, `make class-paths` | cells by class at each stage, the clocks of the worst paths, and the worst path of each path class |
| `make power-periods` | workload power of the final layout at 833 and 937 ps, from the activity of the last sign-off run |

`build/` is a link to a folder under `/var/cache`, made by hand on a
development machine and by `.ci/run` in CI.
