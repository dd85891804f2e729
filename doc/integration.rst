=================
Integration Notes
=================

-----------
Heinola-WDP
-----------


1 Block
=======

Heinola-WDP (module ``wdp``) is a flat ASAP7 block that carries the write
and read data of two x16 LPDDR5X channels between the scheduler and the PHY.
The chip has two instances, one for each pair of channels. The scheduler
partition abuts the north edge and the PHY analog slice abuts the south
edge. The die is 230.634 x 139.320 um and the core 228.474 x 137.160 um
(Design Plan, section 10.2). The ports, the protocol the scheduler must keep
and the registers are defined in the Interface Specification. These notes
describe the block as delivered, with ``MERGE_ENTRIES`` = 48 (``PARAMS``
reads 0x0080_2030).

Release 1.2 is an ECO on the layout of release 1.1. It adds the check of
the completing merge's slot in the cycle before its ``chC_merge_valid``
pulse (Interface Specification, section 7.1) as 68 new cells beside the
queue registers of the two channels, and routes 147 nets again. For the
integrator the views change as listed below.

=====================  ==========================================================
View                   Release 1.2 against release 1.1
=====================  ==========================================================
``wdp.lef``            unchanged, byte for byte: pins, pin order, outline,
                       blockages and supply pins
``wdp.v``              68 new cells and their nets, no other cell changed
``wdp_*.lib``          new models from the ECO layout
``wdp.spef``           new extraction
``wdp.gds``            new, with fixed dates (section 9)
``wdp_*.sdc``          the same budgets, counted from another register near
                       the mean clock arrival
                       (``u_channel1.u_queue.slot_state_q[72][2]``)
``spare_cells.txt``    each spare cell's state added, all 504 free
=====================  ==========================================================

Release 2.0 runs the same function, pins and outline at 1.2 GHz (833 ps)
for the LPDDR5X-9600 grade. What changes for the integrator is listed in
section 12. Release 2.1 adds a compact derivative of release 2.0, the same
block in a narrower outline of about 4:3, for a narrower slot in the chip
(section 11). Release 2.0 stays as released, and the chip takes one of the
two. Release 2.2 is a metal-only ECO of the release 2.0 layout that adds the
uncorrectable-error summary bits of ``STATUS`` and reads ``ID`` as
0x5744_0002 (section 14). The compact derivative does not take the change.
Release 2.3 is a metal-only ECO of the release 2.2 layout that mends three
faults (section 15). Release 2.4 is a metal-only ECO of the release 2.1
layout that mends the two of them that the derivative has, the count of
``MRG_POISON`` and the block wires over the PHY macros (section 16). The
chip takes release 2.3 in the 5:3 outline or release 2.4 in the compact
outline.

Figures in sections 4, 7 and 9 come from the release 2.0 layout and its
recorded sign-off run (build of commit 0e24b0f, run record Release 2.0,
section 3). Other figures come from the layout of commit 8f01b3d and its
full sign-off run (run record Clock gate copies) unless a section names
another run.


2 Edges and pins
================

2.1 North edge
--------------

The north edge carries 1,300 pins on M5 and M7, which alternate from pin to
pin. The wide buses (``chC_wr_data``, ``chC_wr_ecc``, ``chC_wr_mask``,
``chC_rd_data`` and ``chC_rd_ecc``) take 1,216 of them in the scheduler's
byte-interleaved order. Each byte of channel 0 stands beside the same byte
of channel 1, and each fabric word is laid out as its eight data bytes, then
its check byte, then, for writes, its mask byte. The order of one write word
is shown below.

=========  ==========================================  ====
Position   Pins                                        Bits
=========  ==========================================  ====
1          ``ch0_wr_data`` byte 8w                     8
2          ``ch1_wr_data`` byte 8w                     8
3 to 16    bytes 8w+1 to 8w+7, channel 0 then 1        112
17         ``ch0_wr_ecc``\ [8w+7:8w]                   8
18         ``ch1_wr_ecc``\ [8w+7:8w]                   8
19         ``ch0_wr_mask``\ [8w+7:8w]                  8
20         ``ch1_wr_mask``\ [8w+7:8w]                  8
=========  ==========================================  ====

A write word therefore takes 160 pins and a read word, without the mask
byte, 144. Four words of each give 4 x 160 + 4 x 144 = 1,216 pins. From west
to east the four write words come first and the four read words follow,
with bit 0 of each byte westmost. The 84 narrow control pins (valids,
readies, slots, ``chC_rdcmd_merge``, ``chC_rd_err`` and ``chC_merge_err``,
42 for each channel) are centred over their own channel's half, between
the wide pins.

The pin-order file lists the position and layer of every north pin. It is a
hand-off view, written by ``make`` from the same script that places the
pins, and it is the reference where this section and the file differ.

The scheduler partition abuts the north edge with its pins on the same
tracks, so that each net is a straight connection across the boundary on
its own layer. Every north port has a buffer beside its pin inside the
block, and the port net is kept to that buffer, so the pin load that the
Liberty model gives is the load the scheduler drives. The block's LEF
blocks M1 to M8 over the whole outline, so the chip routes no wire across
the block.

2.2 South edge
--------------

The PHY macro of each channel is centred on the south edge of its half,
flush with the core, in orientation R0. The ``phyC_*`` ports (290 for each
channel) stand on M5 straight below the macro's PHY-side pins, and no block
logic touches them. The PHY slice connects to these ports by abutment. The
ports carry no timing arcs in the block's model, since they are wired
straight to the macro's analog pins.

2.3 West edge
-------------

The west edge carries ``clk`` at its middle, ``rst_n``, the register port
and the scan ports, 110 pins on M4 and M6. Their input and output delay is
470 ps against the mean register clock arrival. Each ``scan_in`` enters a
port buffer beside its pin. Each pair of scan pins stands level with its
chain's first and last flop, so the scan pins follow the layout: release
1.1 moved all 32 of them along the edge, and the LEF of each release gives
their places. The other pins keep the places of the pin order.


3 PHY macro views
=================

The architecture gives the figures of the PHY's DFI data-path macro, and the
project writes the macro's views from them with ``views/gen_phy_views.py``.
Sign-off holds the committed views to the generator's output. They serve
synthesis, the layout and sign-off.

The LEF view describes a block of about 60 x 30 um with the properties
below.

* The DFI pins are on the north edge and the PHY-side pins on the south
  edge.
* VDD and VSS are M4 strips along both long edges.
* A 4 um halo surrounds the macro.
* Obstructions cover M1 to M5 over the macro. M5 is left open only over
  the M4 supply strips and the wide-metal spacing (72 nm) around them, so
  that the block's grid can reach them with V4 and V5 arrays, and around
  each M5 pin by one spacing (24 nm), so that a wire reaches the pin on
  its own track only. The pin rows' obstructions carry a design rule width
  of 24 nm for that reason. No routing track is left anywhere else over
  the macro (``make check-phy-abstract``).

The Liberty views are written for the SS, TT and FF corners and hold the
timing below, the same at every corner.

==========================================  =========
Arc                                         Value
==========================================  =========
``dfi_wrdata*`` setup to ``clk``            60 ps
``dfi_wrdata*`` hold after ``clk``          25 ps
``dfi_rddata*`` valid after ``clk``         220 ps
internal clock insertion from ``clk``       90 ps
==========================================  =========

The insertion delay is written as clock-tree-path arcs. The macro draws
12 mW at full load, which the IR analysis adds.


4 Clock
=======

The block has one clock, ``clk``, at 1.2 GHz (833 ps) from release 2.0.
The register port and scan run on it as well, and there is no other clock
and no crossing. The macros and all SRAMs are clocked from the block's own
tree.

The same views serve the LPDDR5X-8533 grade at 1.067 GHz (937 ps). Every
port budget is an absolute figure from the mean register arrival, so a
longer period only adds slack inside the block, and hold does not depend
on the period. The chip then constrains ``clk`` at 937 ps with the same
budgets.

The table below gives the insertion delay from ``clk`` at the slow and fast
corners, on the extracted layout of release 2.0 and without derates (the
project's clock report in the recorded sign-off run), with release 1.3 in
parentheses.

================================================================  =======================  =======================
Figure                                                            SS                       FF
================================================================  =======================  =======================
Mean register clock arrival (ps)                                  347.3 (378.7)            196.6 (213.2)
Register arrivals, earliest to latest (ps)                        336.7-362.4              185.4-207.2
Register file clock pins ahead of the mean (ps)                   54.9-62.0 (53.2-59.3)    32.4-42.3 (30.3-40.9)
PHY internal clock (clock pin plus 90 ps) off the mean (ps)       0.6 (2.2)                43.3 (41.9)
================================================================  =======================  =======================

The chip's tree must balance ``clk`` of both instances against the
scheduler's and the PHY slice's registers at the mean register arrival of
the block at each corner. Every port budget counts from that arrival
(Interface Specification, section 2.1). The register files are clocked
about 55 ps ahead of the mean, and the PHY macro's pin 90 ps ahead so that
its internal clock lands on the mean. Both leads are the block's own and
need nothing from the chip. The hand-off Liberty gives the clock pin's
insertion as a range of clock-tree paths, from the earliest register file
pin to the latest register. It is written from constraints without a
driving cell on ``clk`` at each corner in a session of its own.


5 Reset and the quiet window
============================

``rst_n`` is synchronous and active low, timed like the other west inputs.
It must be low for at least 4 cycles with ``clk`` running, and it reaches
the logic after three register levels (Interface Specification, section 9).
The ready outputs are low while the logic is in reset and high from the
first cycle after it. A reset acts on the whole block.

After release, ``chC_rdcmd_ready`` stays low for a quiet window of 128
cycles, in which DFI read data still in flight from before the reset is
dropped. The scheduler must send no read-command notice before the window
ends, and must bound each read to 120 cycles from notice to last data
(rule 2). The outputs are unknown until the first reset after power-up, and
functional operation after scan shift starts with a full reset.


6 Scan
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` as the shift enable. The table below gives the chains.

================================  ============================================
Item                              Value
================================  ============================================
Chains                            16, of 903 to 905 flops
Scan flops                        14,460 (every register but the spares)
Inversion                         each SDFH stage inverts; the chain report
                                  gives each chain's parity
Shift clock                       ``clk`` at 100 MHz (``shift`` mode)
``scan_en``                       high to shift, and low in the functional
                                  mode, where sign-off holds it at 0
Last flop of each chain           a flop with a synchronous reset, so that
                                  ``scan_out`` is known after reset
================================  ============================================

``scan_en`` also opens every clock gate and every copy of one. The flops
are chained clock gate by clock gate, and within a gate copy by copy, so
that a shift path seldom crosses from one branch of the tree to another. SRAMs, macros and spare flops are not in the chains. The chains
are stitched in the layout, and the scan-inserted netlist and the chain
report of the own scan check describe them. Shift through every chain is
simulated on the final netlist (``make own-checks``).


7 Power
=======

VDD and VSS are M9 straps of the block's mesh, 1.6 um wide at a 13.5 um
pitch, and they are the block's supply pins in its LEF. The chip's grid
lands on them from above, and M9 is left unblocked in the LEF for it. The
supply is 0.70 V.

==========================================================  =============
Figure                                                      Value
==========================================================  =============
Power at the workload, TT, 833 ps (mW)                      146.0
Power at the workload, TT, 937 ps, same layout (mW)         140.1
Standard cells at 833 ps and 937 ps (mW)                    19.2 and 17.3
Static drop at 833 ps, worse rail (mV)                      14.9 (2.13%)
==========================================================  =============

The power comes from the workload run of the bench on the extracted layout
at TT, with 12 mW for each PHY macro and the register files' Liberty power,
which is pessimistic. The figure at 833 ps is sign-off's. The figure at
937 ps is the layout tool's report on the same layout with the same
workload activity per clock cycle and the clock at 937 ps, plus the same
88 mW of fixed macro figures (``make power-periods``, which read 58.3 mW
from Liberty at 833 ps against sign-off's 58.0 mW). The drops are static, with the supplies ideal at the
51 M9 pin shapes of each rail. The block's own drop takes up to 18.6 mV of
the 21 mV (3%) of the specification, and the drop in the chip's grid above
M9 adds to it, so the chip's budget must leave the block that share.


8 Spare cells
=============

Fifty-six spare groups stand over the logic of the two channels, 7 by 4
over each. Since release 1.3 a group holds a NAND2, a NOR2, an AND3, an
XNOR2, an inverter, an AO22, a buffer and a scan flop, 448 cells in all
(release 1.2: two NAND2, two NOR2 and two inverters in place of the first
five, 504 cells, in the same 56.3 um2), with one tie cell that holds every input low. The outputs are open,
the groups are in no scan chain and on no clock net, and the flops' clock
pins are tied low. The hand-off file ``spare_cells.txt`` lists each cell
with its group, master, location and state, for a later metal-only change.
The equivalence proof drops the spares as cells without a function, and the
own scan, reset and clock checks leave them out by name (``spare_*``).

The ECO of release 1.2 used no spare cell. Its 68 gates needed 21 spare
groups of a channel for the slot comparisons alone, and the groups more
than 30 um from the queue registers could not reach them in time (run
record ECO, section 4), so the gates were added as new cells. In release
1.3 all 448 spare cells are free.

Release 2.2 uses 18 spare cells of five groups (Design Plan, section 7.4),
marked ``used`` in its ``spare_cells.txt``. Two of them are the flops of
the ``UE_SEEN`` bits, whose clock pins now sit on leaf nets of the tree and
whose scan pins stay tied low. The own reset and clock checks still leave
every ``spare_*`` cell out by name, so these two flops rest on sign-off's
equivalence proof and on the gate-level bench runs.


9 Hand-off views
================

``make handoff`` builds the views below from a checkout of the repository,
and writes a manifest beside them with each view's size and checksum, the
commit and the layout database they came from. Each file is named by its
path in the checkout (``build/handoff/wdp.gds``), so that the manifest of a
build on another machine compares line by line. ``make handoff-checks``
holds the LEF and the Liberty models to the layout. The GDS gives
2000-01-01 00:00:00 as the date of the library and of every cell, so that
a rebuild of the same layout writes the same file.

================================  =========================================  ==========================
View                              Content                                    Use
================================  =========================================  ==========================
``wdp.gds``                       layout, merged with cells and SRAMs        chip assembly
``wdp.lef``                       abstract with pins, blockages on M1 to M8  chip floorplan and routing
                                  and the M9 supply pins
``wdp_ss.lib``                    timing model, SS 0.63 V 100 C              chip setup
``wdp_tt.lib``                    timing model, TT                           chip power and typical runs
``wdp_ff.lib``                    timing model, FF                           chip hold
``wdp.v``                         scan-inserted netlist                      flat timing, ATPG, simulation
``wdp.spef``                      extracted parasitics                       flat timing
``wdp_func.sdc``                  constraints of the functional mode         budgets at the chip level
``wdp_shift.sdc``                 constraints of the shift mode              scan timing at the chip
``pin_order.txt``                 position and layer of every north pin      scheduler partition
``spare_cells.txt``               spare cells and their locations            metal-only changes
``phy_dfi_dp.*``                  PHY macro LEF and Liberty                  chip timing of the macro
``MANIFEST``                      sizes, checksums, commit and layout        release control
================================  =========================================  ==========================

The LEF check confirms that every port has a pin on the edge and layer of
the pin order, that the outline equals the die, and that M1 to M7 are
blocked while the M9 supply pins stay open. The Liberty check times each
model at SS and FF under the hand-off constraints and compares the worst
setup and hold slack of every north and west port with the flat extracted
layout, within 2 ps, and holds the clock-tree paths to the earliest and
latest clock sinks. On the release 2.0 layout, timed at 833 ps, the
largest difference was 0.8 ps at SS and 0.4 ps at FF, and the clock-tree
paths ran from 269.2 to 357.9 ps at SS and from 145.9 to 237.6 ps at FF
(1.0 ps, 0.5 ps, 301.4 to 397.9 ps and 163.5 to 252.8 ps on the release 1.3
layout). The model leaves out the clock-tree credit that a port path
shares with its reference register inside the block, so it reads the
outputs 12.6 to 31.9 ps (SS) and 7.2 to 17.4 ps (FF) more pessimistic than
flat timing does (13.1 to 46.2 ps and 7.2 to 26.7 ps in release 1.3,
12.0 to 43.0 ps and 6.6 to 23.5 ps in release 1.2, 12 to 53 ps and
7 to 28 ps as documented for release 1.1). In release 1.0 the credit was 14 to
21 ps and 8 to 12 ps, and the clock gate copies of release 1.1 changed the
tree that the output registers share with the reference register. The
released LEF and Liberty models are also kept in the repository
(``release/``).


10 Estimates and open items
===========================

Some figures are estimates, and some points must be settled outside the
block.

* The SRAM views are typical only. They carry a 10% derate at the slow and
  fast corners, and any figure that rests on them is an estimate.
* The PHY macro views are the project's, written from the architecture's
  figures, and the same figures stand at all three corners. If the PHY
  delivers views of its own, the macro-boundary paths must be closed again
  against them.
* The fabric and link check matrices and the bit mapping are the project's
  own. They must be confirmed against the scheduler's specification and the
  LPDDR5X device datasheet before tape-out (Interface Specification,
  section 5.5).
* The scheduler must keep the address rule for masked writes (Interface
  Specification, section 7.2, rule 5), which the block cannot see or check.
* DRC ran on part of the die's windows only, and DRC and LVS take the
  register files and PHY macros as black boxes at their LEF pins
  (README, Status).


11 Release 2.1, the compact derivative
======================================

The derivative is delivered as release 2.4, the release 2.1 layout changed
on metal only (section 16). What this section says of the outline, pins,
clock and power holds for both.

Release 2.1 is the release 2.0 netlist from the same synthesis, laid out in
a die of 190.782 x 139.320 um (26,579.7 um\ :sup:`2`, core
188.622 x 137.160 um), 39.852 um narrower than release 2.0 and of the same
height. The module is ``wdp`` with the same ports, port names, pin sides,
pin layers, north pin order, modes, constraints and function, at 833 ps
in ``func`` and 10 ns in ``shift``. Its views are those of section 9, built
by ``make LAYOUT=compact handoff`` into ``build/compact/handoff``, and its
block LEF, timing views and spare list are released in ``release/compact``
beside those of release 2.0. The netlist has the same registers and clock
gates as release 2.0, but its repair, tree and hold cells are its own, so
its netlist, SPEF and GDS must be taken together.

The pins move with the outline as listed below.

=========  ==========================================================================
Edge       Positions in release 2.1
=========  ==========================================================================
North      the 1,300 pins of the pin order, spread evenly from 2.076 to 188.688 um
           (1 um inside each end of the core, on the nearest track), one every
           143.6 nm, M5 and M7 alternately, with the wide bytes interleaved and
           each channel's control pins over its own half
South      each ``phyC_*`` pin straight below its PHY macro pin; the macros are
           centred in their 94.3 um halves, channel 0 at x = 18.144 um and channel 1
           at x = 112.752 um (9.936 and 29.808 um west of release 2.0)
West       every pin at its release 2.0 position, ``clk`` at the middle of the edge
=========  ==========================================================================

The chip does the following differently for the derivative. The slot is
39.852 um narrower. The scheduler partition takes the north pin positions
from the derivative's LEF, and the PHY slice moves its two connections
with the macros (both stay 290 pins wide on M5). The chip's tree balances
``clk`` to the derivative's mean register arrival, which is earlier than
release 2.0's, as listed below from the project's clock report on the
extracted layout without derates.

================================================================  ===================  ===================
Figure                                                            SS                   FF
================================================================  ===================  ===================
Mean register clock arrival (ps)                                  320.8 (347.3)        175.8 (196.6)
Register arrivals, earliest to latest (ps)                        307.8-341.4          162.1-187.9
Register file clock pins ahead of the mean (ps)                   50.3-59.0            28.1-37.1
PHY internal clock (clock pin plus 90 ps) off the mean (ps)       1.2 (0.6)            43.0 (43.3)
Hand-off clock-tree paths, earliest to latest (ps)                246.7-336.9          131.1-216.5
================================================================  ===================  ===================

Release 2.0's figures are in parentheses. The Liberty check held the
derivative's models to its flat layout within 0.8 ps at SS and 0.4 ps at
FF (``make LAYOUT=compact handoff-checks``), and the models read the
outputs 11.8 to 38.7 ps (SS) and 6.2 to 21.2 ps (FF) more pessimistic than
flat timing, for the reason given in section 9.

Power at the workload is 146.4 mW at 833 ps (19.6 mW of it in the
standard cells), and the static drop is 12.0 mV (1.71%) on VDD and
14.1 mV (2.01%) on VSS with ideal supplies at the 42 M9 pin shapes of each
rail, inside the block's share of section 7. The M9 straps keep the 1.6 um
width and 13.5 um pitch, so each rail has 42 pin shapes instead of 51, and
each carries about 5.0 mA on average at the workload against 4.1 mA in
release 2.0. The figures come from the recorded sign-off run of the
derivative (run record Release 2.1, section 3).


12 Release 2.0 for the integrator
=================================

- The functional clock is 833 ps (1.2 GHz) in ``wdp_func.sdc``, with the
  same uncertainty, derates and port budgets (375 ps north, 470 ps west,
  from the mean register arrival). The shift clock stays at 10 ns.
- The block LEF is byte for byte that of releases 1.1 to 1.3 (sha256
  d8c3faaf...): the same outline, pins, pin order and supply straps.
- The netlist, timing views (SS, TT, FF), SPEF, GDS and spare list are new,
  from a new synthesis and layout at 833 ps, and must be taken together
  (run record Releases, section 5). The Liberty views are timed at 833 ps
  and serve 937 ps as well (section 4).
- The macro clock leads against the mean register arrival are those of
  release 1.3: the register files' pins stand 54.9 to 62.0 ps ahead of it
  at SS, and the PHY's internal clock 0.6 ps from it. The mean register
  arrival itself moved 31 ps earlier, to 347.3 ps at SS and 196.6 ps at FF
  (section 4), and the chip's tree must be balanced to the new figures.
- Power at the workload is 146.0 mW at 833 ps and 140.1 mW at 937 ps on
  the same layout (139.9 mW for release 1.3), and the static drop on the
  worse rail is 2.13% (section 7). The cell area is 9,321.2 um2 (9,308.6 um2).
- The netlist keeps the smallest drive strengths of the kit (the ``xp``
  and ``x1p`` cells), as in release 1.3.


13 Release 1.3 for the integrator
=================================

- The block LEF is byte for byte that of releases 1.1 and 1.2 (sha256
  d8c3faaf...): the same outline, pins, pin order and supply straps.
- The netlist, timing views (SS, TT, FF), SPEF, GDS and spare list are new
  and must be taken together (run record Releases, section 6).
- Each register file's ``rclk`` and ``wclk`` now pass a clock gate (ICGx4)
  driven by the port's enable, with ``scan_en`` as test enable, so an idle
  file sees no clock edge. The macro clock insertion is unchanged for the
  chip: the register files' pins still stand about 55 ps ahead of the mean
  register arrival (53.2 to 59.3 ps at SS), and the PHY's internal clock
  2.2 ps from it at SS; the mean register arrival is 378.7 ps at SS and
  213.2 ps at FF (own clock report on the release 1.3 layout, section 4),
  371 ps at SS by the sign-off's clock figure.
- The netlist uses the smallest drive strengths of the kit (the ``xp`` and
  ``x1p`` cells), which the platform's own flow bars; a chip flow that
  reads the netlist must not bar them. Port buffers are plain buffers.
- Power at the workload is 139.9 mW against 217.5 mW in release 1.2, of
  which the standard cells take 17.1 mW (21.6 mW); the static drop on the
  worse rail is 2.12% (2.65%). Both rest on the typical-only register-file
  views. The cell area is 9,308.6 um2 (9,838.4 um2).
- The spare groups have a new mix (section 8); their places are those of
  ``spare_cells.txt`` of this release.


14 Release 2.2 for the integrator
=================================

Release 2.2 is the routed release 2.0 layout changed on metal and vias
only. Every cell, fill and tap cell keeps its master, place and
orientation, and 18 spare cells take the new logic (Design Plan, section
7.4). The software-visible change is in the Interface Specification,
sections 10.6 and 10.7: ``ID`` reads 0x5744_0002, and ``STATUS`` bits 1
and 9 (``UE_SEEN``) show an uncorrectable error of channel 0 and 1 since
the last write to ``STATUS``. A handler reads ``STATUS``, writes back the
value it read at once and then reads the counters and ``FIRST_ERR`` of
each channel whose bit was set. Release 2.2 clears both bits on that
write whatever the data, so it can lose an event that arrives between the
read and the write (section 15).

The GDS differs from that of release 2.0 on the layers below, by a
layer-by-layer comparison of the two files (``make gds-layers``, run
record Release 2.2). The chip re-spins these masks only.

================  ===============================================================
Layers            Release 2.2 against release 2.0
================  ===============================================================
changed           V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (12 masks)
unchanged         every base layer up to V0, M1 (same geometry, 19 more shapes
                  that overlap others), V7, M8, V8, M9, pins and labels
================  ===============================================================

The views change as listed below.

=====================  ==========================================================
View                   Release 2.2 against release 2.0
=====================  ==========================================================
``wdp.lef``            unchanged, byte for byte (sha256 d8c3faaf...)
``wdp.v``              18 spare cells rewired, three pins moved to new nets, no
                       cell added, removed, resized or moved
``wdp_*.lib``          new models from the ECO layout, ports within 0.8 ps at SS
                       and 0.4 ps of the flat layout at FF
``wdp.spef``           new extraction
``wdp.gds``            new, on the masks above, with fixed dates (section 9)
``wdp_*.sdc``          the same budgets, counted from another register near the
                       mean clock arrival
                       (``u_channel1.u_merge.writeback_data_q[74]``)
``pin_order.txt``      unchanged
``spare_cells.txt``    the 18 cells that the change uses are marked ``used``
=====================  ==========================================================

- The chip takes the netlist, SPEF, GDS and Liberty views of release 2.2
  together (run record Releases, section 3), and keeps the release 2.0
  LEF and pin order.
- The clock tree keeps its cells and places. The two new flops join leaf
  nets that clock registers only, and arrive 3.4 and 10.4 ps after the mean
  register arrival at SS (369.1 ps on the sign-off extraction), and 5.1 and
  8.7 ps after it at FF (210.9 ps). The macro clock leads are release
  2.0's.
- The scan chains are those of release 2.0. The two new flops are not in a
  chain, so ATPG patterns must be generated again for the release 2.2
  netlist, which holds two non-scan flops, and after scan shift the block
  must be reset before use, as before.
- Power at the workload, setup and hold slack, static drop and cell area
  are given against release 2.0 in the run record Release 2.2.



15 Release 2.3 for the integrator
=================================

Release 2.3 is the routed release 2.2 layout changed on metal and vias
only. Every cell, fill and tap cell keeps its master, place and
orientation, and 8 more spare cells take the change (Design Plan, section
7.5). It mends three faults, which the earlier releases keep, as the table
below shows.

=====================================================  =================================
Fault                                                  Releases that keep it
=====================================================  =================================
``MRG_POISON`` counts a merge whose old burst was      1.0 to 2.2, and the derivative
uncorrectable (Interface Specification, 10.4)          of release 2.1
A write to ``STATUS`` clears both ``UE_SEEN`` bits     2.2
whatever the data, so the handler can lose an event
Block wires on M5 over the PHY macros' north pin       1.0 to 2.2, and the derivative
rows (and on M4 in the derivative), and a PHY          of release 2.1
abstract that leaves M4 and M5 tracks open over the
macro (section 3)
=====================================================  =================================

The software-visible change is in the Interface Specification, sections
10.2, 10.6 and 10.7: ``STATUS`` bits 1 and 9 are write 1 to clear, and
``MRG_POISON`` counts only merges that poisoned a word. ``ID`` still reads
0x5744_0002. A handler reads ``STATUS``, writes back the value it read at
once, and then reads the counters and ``FIRST_ERR`` of each channel whose
bit was set; this serves releases 2.2 and 2.3 alike.

The chip's router must read the release 2.3 PHY abstract
(``phy_dfi_dp.lef`` of the hand-off), which obstructs M1 to M5 over the
macro but for the pins and the supply strips (section 3). The block itself
has no regular-net wire over either macro on M1 to M5 other than its pin
connections (``make check-macro-wires`` on the final DEF). The GDS differs
from that of release 2.2 on the layers below (``make gds-layers`` against
the release 2.2 GDS, run record Release 2.3).

================  ===============================================================
Layers            Release 2.3 against release 2.2
================  ===============================================================
changed           V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (12 masks)
unchanged         every base layer up to V0, M1 (same geometry, 7 more shapes
                  that overlap others), V7, M8, V8, M9, pins and labels
================  ===============================================================

The views change as listed below.

=====================  ==========================================================
View                   Release 2.3 against release 2.2
=====================  ==========================================================
``wdp.lef``            unchanged, byte for byte, the release 2.0 LEF
``phy_dfi_dp.lef``     the corrected abstract (section 3)
``wdp.v``              8 more spare cells rewired, the D pins of both
                       ``event_poison`` flops and two pins of release 2.2's spare
                       cells moved to new nets, no cell added, removed, resized or
                       moved
``wdp_*.lib``          new models from the ECO layout, ports within 0.8 ps of the
                       flat layout at SS
``wdp.spef``           new extraction
``wdp.gds``            new, on the masks above, with fixed dates (section 9)
``wdp_*.sdc``          the same budgets, counted from another register near the
                       mean clock arrival
                       (``u_channel1.u_merge.old_fixed_q[178]``)
``pin_order.txt``      unchanged
``spare_cells.txt``    the 26 cells that releases 2.2 and 2.3 use are marked
                       ``used``
=====================  ==========================================================

- The clock tree, its cells and the macro clock leads are release 2.2's,
  and the new cells are combinational, so the scan chains and the two
  non-scan flops of release 2.2 are unchanged.
- Power at the workload, setup and hold slack, static drop and cell area
  are given against release 2.2 in the run record Release 2.3.


16 Release 2.4 for the integrator
=================================

Release 2.4 is the routed release 2.1 layout of the compact derivative
changed on metal and vias only. Every cell, fill and tap cell keeps its
master, place and orientation, and 4 spare cells take the change (Design
Plan, section 7.6). It mends the two faults of section 15 that the
derivative has: ``MRG_POISON`` no longer counts a merge whose old burst
was uncorrectable (Interface Specification, sections 6.4 and 10.4), and no
block wire lies over the PHY macros on M1 to M5 other than the pin
connections. The ``UE_SEEN`` bits of ``STATUS`` and the ``ID`` value of
releases 2.2 and 2.3 are not part of it: ``ID`` reads 0x5744_0001 and
``STATUS`` bits 1 and 9 read 0 (Interface Specification, section 10.7).

The chip's router must read the corrected PHY abstract
(``phy_dfi_dp.lef`` of the hand-off, section 3). The GDS differs from that
of release 2.1 on the layers below (``make gds-layers`` against the
release 2.1 GDS, run record Release 2.4).

================  ===============================================================
Layers            Release 2.4 against release 2.1
================  ===============================================================
changed           V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (12 masks)
unchanged         every base layer up to V0, M1 (same geometry, 3 more shapes
                  that overlap others), V7, M8, V8, M9, pins and labels
================  ===============================================================

The views change as listed below.

=====================  ==========================================================
View                   Release 2.4 against release 2.1
=====================  ==========================================================
``wdp.lef``            unchanged, byte for byte, the release 2.1 LEF
``phy_dfi_dp.lef``     the corrected abstract (section 3)
``wdp.v``              4 spare cells rewired and the D pins of both
                       ``event_poison`` flops moved to new nets, no cell added,
                       removed, resized or moved
``wdp_*.lib``          new models from the ECO layout, ports within 0.8 ps of the
                       flat layout at SS and 0.4 ps at FF
``wdp.spef``           new extraction
``wdp.gds``            new, on the masks above, with fixed dates (section 9)
``wdp_*.sdc``          the same budgets, counted from another register near the
                       mean clock arrival
                       (``u_channel0.u_read_tracker.g_fifo[27].entry_q[1]``)
``pin_order.txt``      unchanged
``spare_cells.txt``    the 4 cells that release 2.4 uses are marked ``used``
=====================  ==========================================================

- The clock tree cells and the macro clock leads are release 2.1's, and
  the new cells are combinational, so the scan chains are unchanged. The
  router moved the wire of one clock net beside the rerouted nets (run
  record Release 2.4, section 4.1).
- Power at the workload, setup and hold slack, static drop and cell area
  are given against release 2.1 in the run record Release 2.4.
