===========
Design Plan
===========

-----------
Heinola-WDP
-----------


1 Design
========

Heinola-WDP is the link-ECC write and read data path of one LPDDR5X-8533
controller instance. It serves two x16 channels and is built flat in ASAP7
as the module ``wdp``, with one clock of 1.2 GHz (833 ps) for the
LPDDR5X-9600 grade from release 2.0 (1.067 GHz, 937 ps, before), eighteen
two-clock SRAMs and two PHY DFI data-path macros. The scheduler partition
abuts the north edge and the PHY analog slice abuts the south edge. What is
seen at the ports and registers is defined in the Interface Specification,
and this plan adds the structure, floorplan, clocking and budgets behind it.
The tools that run each step of the flow, and their versions, are listed in
``tools/README.rst``.

The targets of the specification are listed below.

==================================  ==============================================
Target                              Value
==================================  ==============================================
Clock                               1.067 GHz (937 ps), register port included;
                                    1.2 GHz (833 ps) from release 2.0
Scan shift clock                    100 MHz
Size                                about 50,000 cells, 18 SRAMs, 2 PHY macros
Setup corner                        SS, 0.63 V, 100 C
Hold corners                        SS and FF
On-chip variation                   5%
Uncertainty                         28 ps setup, 8 ps hold
North port delay                    375 ps in and out
West port delay                     470 ps in and out
Outline                             rectangle about 5:3, long edges north and south;
                                    about 4:3 for the release 2.1 derivative
Starting utilization                52% (52.6% in release 1.3, same outline);
                                    64% for the release 2.1 derivative
Routing layers                      M1 to M7 signal, M8 and M9 power
SLVT share                          at most 25% of cells
Static IR drop                      at most 3% of 0.70 V (21 mV) on each rail
Write issue to first DFI beat       at most 5 cycles at the macro pin
Macro read data to scheduler port   at most 6 cycles
==================================  ==============================================


2 Units
=======

The RTL has one module per file. The top holds the reset tree, the register
block and two ``wdp_channel`` instances, and each channel holds the units
below.

=======================  =====================================================================
Module                   Function
=======================  =====================================================================
``wdp``                  top, reset tree, register block, two channels
``wdp_channel``          one channel
``wdp_ingress``          north input registers, transit stage, fabric check and correction
``wdp_queue``            five 128x64 SRAMs, slot states, issue register, port arbitration
``wdp_read_tracker``     read-command FIFO (32 entries), merge tracker (``MERGE_ENTRIES``)
``wdp_merge``            four 64x64 SRAMs, merge read and correction stages, byte select,
                         fabric encode, queue write-back
``wdp_transcode``        queue read data, fabric correction, link encode, DMI placement,
                         second-half register, DFI write registers
``wdp_read_return``      DFI read capture, burst assembly, link correction, fabric encode,
                         north output registers
``wdp_regs``             register port, enables, counters, first-error logs
``secded_72_64_enc``     fabric encoder, also used for syndromes
``secded_72_64_dec``     fabric correction from a registered syndrome
``link_136_128_enc``     link encoder, also used for syndromes
``link_136_128_dec``     link correction from a registered syndrome
``sram_2c_128x64``       wrapper of ``fakeregfile_128x64``
``sram_2c_64x64``        wrapper of ``fakeregfile_64x64``
``clock_gate``           wrapper of ``ICGx1_ASAP7_75t_R``
``phy_dfi_dp``           ports-only stub of the PHY macro for synthesis
=======================  =====================================================================

The decoders take the syndrome as an input, so that each pipeline can
register it between the encoder tree and the correction.

``MERGE_ENTRIES`` is the sizing parameter. It is planned at 32 and may be
set from 16 to 48. It is chosen after the first synthesis so that the cell
count comes nearest 50,000, and it is never used to pad or trim the
function. Section 10.3 estimates its weight.


3 Memories
==========

Each channel has the memories below. Each clock pin of every SRAM is
driven by a clock gate of its own on ``clk``, enabled by that port's
enable, and ``wmask_in`` is tied high because every write is a full word.
The register files' Liberty charges their clock power on every clock edge,
whatever the enables, and in the workload the queue's ports are enabled in
49% of the cycles and the merge buffer's in 4.6%, so a free-running clock
spent half and nineteen twentieths of that power for nothing.

==============  ======================  ===========  =====  ============  ==================================
Group           Macro                   Size (um)    Count  Address       Word
==============  ======================  ===========  =====  ============  ==================================
Write queue     ``fakeregfile_128x64``  8.36 x 33.6  5      slot          data words 0 to 3, then
                                                                          {check bits, mask}
Merge buffer    ``fakeregfile_64x64``   8.36 x 28.0  4      tracker       old data words 0 to 3
                                                            entry
==============  ======================  ===========  =====  ============  ==================================

The SRAM views are typical only (clock to data 218 ps, setup and hold
50 ps). They are derated by 10% at the slow and fast corners, and any
figure that rests on them is an estimate. A read and a write of one address
in the same cycle never happen by design (Interface Specification, section
8), and the simulation model returns X for one, so that a test would show
it.


4 Pipelines
===========

Cycle 0 is the cycle in which the event is at the named pin. The tables
give the register stages of each path.

4.1 Ingress
-----------

The ingress path keeps the check and correction away from the north port
registers, and its transit stage carries the burst from the north band
towards the queue row.

=====  ==============================================================
Cycle  Ingress stage
=====  ==============================================================
0      port register (slot, data, check bits, mask, valid)
1      transit register
2      syndrome register, four syndromes beside the data
3      corrected register
4      queue write, sampled by the SRAMs at the end of the cycle
=====  ==============================================================

4.2 Write drain
---------------

The write drain has a fixed latency of 5 cycles, which is the limit.

=====  ==============================================================
Cycle  Drain stage
=====  ==============================================================
0      issue at the north port, captured by the issue register
1      issue register drives the queue read address
2      SRAM read, read data register beside the queue
3      fabric syndrome and correction, corrected register
4      link encode of both lanes, DMI placement, first half into the
       DFI write registers and second half into the second-half
       register, both beside the macro
5      first DFI cycle at the macro pins
6      second DFI cycle from the second-half register
=====  ==============================================================

Issues two cycles apart therefore keep the DFI write data continuous. Only
an issue loads these registers, and the merge has stages of its own.

4.3 Read return
---------------

The read return takes 5 cycles from the first DFI read cycle to the
scheduler's port, one under the limit of 6. The spare cycle is kept for the
transit from the south macro to the north port.

=====  ==============================================================
Cycle  Read return stage
=====  ==============================================================
0      first DFI read cycle at the macro pins (valid 220 ps after the
       macro clock pin), captured
1      second DFI read cycle captured, burst assembled, FIFO head taken
2      link syndromes of both lanes and fabric check bits of the raw
       data, in parallel
3      link correction, fabric check bits patched by the column of
       the corrected bit, flags
4      transit to the north output registers, or merge-buffer write
5      ``chC_rd_*`` driven from the north output registers
=====  ==============================================================

4.4 Merge loop
--------------

A merge runs when a tracker entry holds its old data and the issue register
is empty. Its depth is fixed, so that its queue write can be reserved on the
registered ``chC_wr_ready`` in time.

=====  ==============================================================
Cycle  Merge stage
=====  ==============================================================
m      grant, queue and merge-buffer read addresses
m+1    merge read registers (five queue words, four buffer words),
       ``chC_wr_ready`` low
m+2    fabric syndrome and correction of the four new words
m+3    byte select by mask, fabric encode, poison
m+4    write-back register
m+5    queue write of all five SRAMs, entry freed
m+6    ``chC_merge_valid``
=====  ==============================================================

4.5 Queue ports
---------------

The queue read port gives an issue absolute priority, and a merge takes a
cycle in which the issue register is empty. The queue write port gives the
merge write-back priority, but the two never meet, because the ingress burst
that would land in cycle m+5 is the one offered in cycle m+1, when
``chC_wr_ready`` is low. A masked write therefore costs one extra queue pass
and one ingress cycle. Ingress otherwise takes one burst per cycle and the
drain sends one every two cycles.


5 Clocks, reset and modes
=========================

5.1 Clock
---------

``clk`` enters at the middle of the west edge and drives all registers,
both clock pins of each SRAM and both macros. There is no other clock and
no crossing. Clock gates (``clock_gate``) sit on the wide data register
banks, one gate for each bank and enable. Each gate's enable is the bank's
load enable OR the unit's leaf reset, so that a gated bank is clocked
during reset, and its test enable is ``scan_en``.

Registers that hold their value for many cycles are gated too, in groups
whose enable is any event that can change one of them: the queue's slot
state in groups of eight slots, the tracker's entry flags in groups of
four entries (a landed entry that waits for its grant counts as an
event, which keeps the arbiter's priority chain off the enable), and each
error counter on its own. Each SRAM clock pin has its own gate
(section 3).

5.2 Reset
---------

``rst_n`` is synchronous and active low, because no ASAP7 scan flip-flop has
an asynchronous reset. It is registered at the west edge
(``reset_west_q``, level 0) and fanned out by a register tree. Level 1 has
one register for each channel and one for the register block, and level 2
has one register for each unit. The leaves take a synchronous active-high
reset from level 2. The ready and acknowledge registers take theirs from
level 1, one cycle ahead of the leaves, so that they are low in every cycle
in which a unit is in reset and rise in the first cycle after release.
Slot states, tracker, FIFOs, counters, logs, valid bits and narrow
outputs are reset. Wide data registers and the SRAM contents are
not.

5.3 Modes
---------

The block has the two modes below.

=========  ===========  ===========  ==================================================
Mode       ``scan_en``  Clock        Use
=========  ===========  ===========  ==================================================
func       0            833 ps       functional operation
shift      1            10 ns        scan shift, with every clock gate open
=========  ===========  ===========  ==================================================

After scan shift, functional operation starts with a full reset.

5.4 Scan
--------

Each flip-flop is a mux-D scan flop of the SDFH family. Its output is
``QN``, so each chain inverts at every stage, and the shift simulation must
follow that. The flops are swapped after the floorplan, and the 16 chains
are stitched after the first global placement, clock gate by clock gate, so
that a shift path seldom runs between two branches of the tree, where the
derates on both branches would need a hold buffer. Each gate's flops are
taken in rows, and the gates in bands across the core. Before the tree is
built, each gate's flops are put in order once more, copy by copy of the
gate (section 6). A chain's ends can
therefore stand anywhere in the core, and each scan port has a buffer
beside its pin. Each chain ends on a reset flip-flop, so that ``scan_out``
is known after reset. SRAMs and macros are not in the chains.
With the register estimate of section 10.1 each chain holds about 850
flops.


6 Clock tree
============

The tree is built from the west-edge clock pin to about 14,000 register
sinks, 36 SRAM clock pins and 2 macro clock pins. Until the first tree gives
its figure, the budgets of section 9 assume an insertion delay of about
200 ps, whose 5% variation (10 ps) counts against the ports.

Each clock gate of the RTL with more than 24 registers is copied before the
tree is built, one copy for each cluster of at most 24 of its registers,
placed at the cluster's centre (``GATE_CLONE_FANOUT``,
``flow/gate_clones.tcl``). The copies take the gate's enable, test enable
and clock. Without them a gate's registers, up to 548 over a whole unit,
hang on a subtree of two or three levels of their own below the gate, and
neighbouring registers behind different gates, such as one bit in two
pipeline stages, share the tree only down to its first or second level.
The derates on the rest of both branches then call for hold buffers on
their short paths, and these sit on the data pins that the long decision
paths share. With the copies, neighbours share the tree down to its leaves.
Within each run of a gate's registers along a scan chain, the registers
are put in order copy by copy, and the run's first and last register keep
their places. The equivalence check of sign-off proves the copies as
enables of the same registers.

The PHY macro's Liberty view carries its internal clock insertion of 90 ps
as clock-tree-path arcs. The tree therefore reaches the macro clock pins
about 90 ps before the register sinks, and the macro's internal registers
are clocked with the rest of the block.

The SRAM clock pins are taken off the leaf level about 55 ps early, which is
their hold time of 50 ps with the 10% derate. The early clock removes most
hold buffers on the 1,424 timed SRAM inputs (address, enables and write data
of 18 SRAMs) and gives the SRAM read paths the same margin back. The two
clock gates of an SRAM stand beside its clock pins and are the ones taken
off the tree, so that the early clock reaches the pins through them. Layout
makes each an ICGx4, since the smallest gate took 200 ps at SS to drive the
pin's 25 fF. Each gate's enable must meet its setup at the gate's own clock
arrival, which is about 75 ps before the mean register arrival at SS
(``make gate-enables``).

Each macro has a clock buffer of its own beside its clock pins. The tree
stage taps it about 30 ps early on global routes, whose estimate of a macro
pin misses the extracted arrival by up to 30 ps either way. The ECO stage
then adds delay buffers behind it and sizes the buffers on the extracted
layout until the PHY's internal clock lies within 3 ps of the register mean
and each SRAM within 5 ps of its 55 ps lead, the middle of its window
between the smallest lead that the project's clock report accepts at SS
(20 ps) and the setup of its inputs.


7 Floorplan
===========

7.1 Arrangement
---------------

Channel 0 takes the west half and channel 1 the east half, as its mirror
image. Both PHY macros keep orientation R0, so that their PHY-side pins
keep their order under the south ports. The vertical stack of one half is
listed below, from south to north. The heights are the plan's estimates,
and the band and column sizes are taken from the synthesized area of each
unit.

====================================  ============  ==================================================
Region                                Height (um)   Content
====================================  ============  ==================================================
PHY macro and halo                    34            macro centred in its half, flush with the core
DFI band                              about 6       DFI write and read capture registers
Queue row                             33.6          five 128x64 SRAMs
Merge-buffer row                      28.0          four 64x64 SRAMs
Logic band                            about 20      ingress, merge and tracker logic
North band                            about 15      port registers under their pins
====================================  ============  ==================================================

The columns beside the macro and the queue row hold transcode and read
return logic. The columns beside the merge-buffer row, with the logic band
above it, hold ingress, merge and tracker logic. The register block stands
near the middle of the west edge, under its pins.

The SRAM pins are on one long edge, on M4. The SRAMs of a row are placed in
mirrored pairs that face a shared pin channel of 6 to 8 um, and soft
placement blockages keep logic out of those channels. The fifth SRAM of the
queue row stands beside the second pair, mirrored, so that its pins face
the logic column east of the row. With 7 um channels the queue row is
5 x 8.36 + 2 x 7 = 55.8 um wide (56.1 um as placed on the site grid) and
the merge-buffer row 4 x 8.36 + 2 x 7 = 47.4 um (47.6 um as placed), which
leaves columns of about 29 um on each side of the queue row within the
114 um half. The rows stand 43.2 um and 79.9 um above the die's south
edge, which gives a DFI band of 8.1 um, a gap of 3.1 um between the rows
inside the SRAMs' 2 um halos, and 30.3 um above the merge-buffer row for
the logic and north bands. Outside the macro, its halo and the two rows, a
half keeps 114.2 x 137.2 - 68 x 34 - 56.1 x 33.6 - 47.6 x 28.0 = about
10,100 um\ :sup:`2` for about 4,660 um\ :sup:`2` of cells after layout, a
local density near 46%. The PHY macro has a 4 um halo, and no block routing is
allowed on M1 to M5 over it except above its M4 supply strips.

7.2 Pins
--------

The pins are placed by a script that finds them by query. Their edges and
layers are listed below.

======  =====  =========================  ======================================================
Edge    Pins   Layers                     Content
======  =====  =========================  ======================================================
North   1,300  M5 and M7 alternately      1,216 wide pins in byte-interleaved order, 84 control
West    110    M4 and M6 alternately      clock, reset, register port, scan
South   580    M5                         PHY-side pins of both macros
======  =====  =========================  ======================================================

The 1,300 north pins over a 228 um edge average one every 175 nm, which is
650 pins on each of M5 (48 nm pitch) and M7 (64 nm pitch), one pin in about
seven M5 tracks and five M7 tracks. The byte-interleaved order puts both
channels' copies of a byte side by side, so each wide bus fans out across
the block from the north band to its channel's SRAMs and macro.


7.3 Compact outline
-------------------

Release 2.1 lays the same netlist out in a narrower outline of about 4:3,
beside release 2.0 in the 5:3 outline, with the same pins, modes and
constraints. Release 2.0 stays as released, and both layouts are handed
off. The core is sized for 64% starting utilization by the project's
measure, which takes the release 2.0 synthesis report: 8,378.7 um\ :sup:`2`
of cells with each flop counted as its scan twin, and 8,182.5 um\ :sup:`2`
of macros at their Liberty areas (their LEF outlines give 8,277.6
um\ :sup:`2`, against the 8,282 um\ :sup:`2` of the estimate in section
10.2). That is 16,561.2 / 0.64 = 25,877 um\ :sup:`2`. The height and the
1.08 um core margins stay, so the core is 25,877 / 137.16 = 188.66 um wide,
which is 3,493 sites of 0.054 um (the nearest whole count, 64.01%). The two
outlines are compared below; the figures of the 4:3 layout come from the
run record Release 2.1, section 3.

==============================  =================  =================
Figure                          5:3 (release 2.0)  4:3 (release 2.1)
==============================  =================  =================
Die (um)                        230.634 x 139.320  190.782 x 139.320
Die area (um\ :sup:`2`)         32,131.9           26,579.7
Core (um)                       228.474 x 137.160  188.622 x 137.160
Core aspect ratio               1.666              1.375
Starting utilization            52.85%             64.01%
Channel half width (um)         114.2              94.3
==============================  =================  =================

The vertical stack of section 7.1 is kept, with the same row positions,
band heights and halos, because it depends on the height alone. Every
macro stays centred in its half with its orientation, so only the columns
beside the macros narrow, as listed below for channel 0 (channel 1 is its
mirror image). The PHY column is given to the macro edge, and 4 um of it
is the halo.

===========================  ==========  ==========  ===============================
Column                       5:3 (um)    4:3 (um)    Content
===========================  ==========  ==========  ===============================
Beside the PHY macro         27.0        17.1        transcode and read return logic
Beside the queue row         29.2        19.2        transcode and read return logic
Beside the merge-buffer row  33.4        23.4        ingress, merge and tracker logic
===========================  ==========  ==========  ===============================

Outside the macro, its halo and the two rows, a half keeps
94.3 x 137.2 - 68 x 34 - 56.1 x 33.6 - 47.6 x 28.0 = about
7,400 um\ :sup:`2`. Placement starts from about 4,390 um\ :sup:`2` of cells
a half (8,782 um\ :sup:`2` at the end of placement), 59% of that area. The
placer's target density is 63% in this outline, the lowest uniform density
that its free area allows, against 60% in the 5:3 outline. Repair then brings the cells to about 4,660 um\ :sup:`2` a half,
63% of the free area against 46%. Channel 0 also holds the register block
and the clock, reset and scan entry in its west columns, so it is denser
than channel 1. The placement density map, the congestion estimate and the
global route overflow of both outlines are compared in the run record
Release 2.1, sections 2.1 and 3.5.

The north pins keep the order and layers of section 7.2. The placement
script spreads them evenly from 1 um inside the core's west end to 1 um
inside its east end, 186.6 um in the compact outline, which is one pin every
144 nm, one pin in six M5 tracks and about four and a half M7 tracks,
against seven and five on the 5:3 edge. The ``phyC_*`` pins stay straight
below the PHY macro pins, which move 9.9 um west in channel 0 and 29.8 um
in channel 1 with their macros, and the west pins keep their positions,
because the height is unchanged. The block LEF of the derivative gives
every pin position, and the Integration Notes give the rule and the moves.
About half of each channel's 608 wide pins stand over the other channel's
half, so about 608 nets cross the centre line in the north band in either
outline.

The power grid keeps the pitches of section 8. The same workload power is
drawn over 17% less core, and M9 has 42 pin shapes on each rail against 51,
which raises the current of each M9 pin by about a fifth. The static drop
on the final compact layout was 1.71% on VDD and 2.01% (14.1 mV) on VSS at
sign-off, inside the 3% limit (21 mV), against 2.13% on the worse rail of
release 2.0, so no strap was added. Sign-off's grid check found every
supply pin of the cells, register files and PHY macros on its net.

The clock tree keeps its leads: the register files 55 ps and the PHY's pin
90 ps ahead of the mean register arrival (section 6), set again by the ECO
stage on the extracted compact layout. The narrower die shortens the tree,
and the mean arrival and the leads reached are given in the Integration
Notes, section 11.

7.4 Release 2.2 metal-only change
---------------------------------

Release 2.2 adds the ``UE_SEEN`` bits and the ID revision of the Interface
Specification, section 10.7, to the routed release 2.0 layout with metal
and via changes only. Every cell keeps its master, place and orientation.
The change is built from the spare groups (Integration Notes, section 8),
which hold one AND3, AO22, buffer, flop, inverter, NAND2, NOR2, tie cell and
XNOR2 each, all of drive x1 or less. The registers that the change reads
and writes stand between the two channels' halves (``addr_q`` at x 84 to
86 um, ``event_q`` at x 82 to 101 um, ``reg_rdata[1]`` and ``[9]`` at x 89
to 94 um, y 106 to 123 um), between the top two spare rows of channel 0
and the west column of channel 1. The groups used stand at x 74.4 to 75.4
(r3_c4), 88.7 to 91.0 (r3_c5 and r2_c5), 104.7 to 105.8 (r3_c6) and 123.3
um (r3_c0 of channel 1), y 94 (row 2) and 118 to 120 um (row 3), 4 to 27 um
from the logic that they join (the hand-off spare list gives every cell).

The patch is found and mapped by script from the netlist of the patched
RTL and the release 2.0 layout's netlist. Random simulation from matching
register states shows that only ``reg_rdata[0]``, ``[1]`` and ``[9]`` get
new next-state functions, beside the two new registers. The existing nets
that the patch reads are found by their function of the address, transfer,
write and reset registers, and the event registers' complements come
straight from their QN pins. ``event_q`` is the register stage whose bits
the counters add, and ING_UE, DRN_UE, RD_UE and MRG_UE are its bits 0, 2,
4 and 6 (event bit e is code e+1 of the Interface Specification, section
10.5), so the bits set at the edge at which the counters count.

==============  =================  ==================================================
Function        Net                Driver
==============  =================  ==================================================
addr == 0x03    ``u_regs._1142_``  NOR2xp33 of the address decode
read load       ``u_regs._1125_``  AND2x2, transfer, no write, no reset
!(ID read)      ``u_regs._1636_``  OR3x1, which feeds the ID bits 22 to 30
write strobe    ``u_regs._0750_``  INVx1
reset           ``u_regs._0826_``  INVx6 of the QN of ``reset_regs_q``, high in reset
==============  =================  ==================================================

Each channel's bit is a spare flop whose QN holds the complement, with
D = !(reset | write strobe & addr == 0x03) & (seen | ING_UE | DRN_UE |
RD_UE | MRG_UE). The clear term is shared by both channels. The read
data registers take the bit through an AO22 on a tap: an input of their
next-state logic, in gates that drive nothing else, that forces the
register to 1 when high, so that the new term is ORed into it there. Of
the candidate taps the one of most setup slack in release 2.0 is taken
(225.9 ps for bit 1, 335.6 ps for bit 9, against 95.5 and 100.2 ps at the
D pins). The ID changes without a new gate in bit 0. ``u_regs._2851_`` is the
OAI22 whose A pair (``_1131_``, high when the page is not 0, and
``_1091_``, high when the low nibble is not 0) is the address-0 term of
bit 0. Its A1 moves from ``_1131_`` to a free inverter, whose input stays
on its group's tie cell (TIELOx1), so A1 reads 1, the A pair is always
true and the ID term drops out. Bit 1 takes the ID read in the AO22 that
also brings ``UE_SEEN``. The STATUS decode comes from a NOR2xp33, so a
spare buffer beside it drives the new loads.

The table gives the patch cell by cell. Channel 0's logic and the shared
terms take groups r3_c4 and r3_c5 of channel 0. Channel 1's bit takes
group r3_c6 of channel 0 and r3_c0 of channel 1, nearest its event
registers, and its read term group r2_c5, nearest the tap of bit 9, which
also gives the inverter of the ID. An AO22 whose two inputs of a pair are
named once takes the net on both.

===============  =========================  =============================================
Term             Spare cell                 Inputs
===============  =========================  =============================================
STATUS decode    ``spare_ch0_r3_c5_buf``    ``_1142_``
clear            ``spare_ch0_r3_c4_ao22``   ``_0826_`` twice, write strobe, STATUS decode
ch0 events       ``spare_ch0_r3_c5_and3``   QN of ``event_q[0]`` bits 0, 2, 4
ch0 hold         ``spare_ch0_r3_c4_and3``   ch0 events, QN of bit 6, the flop's QN
ch0 next state   ``spare_ch0_r3_c4_nor2``   clear, ch0 hold
ch0 ``UE_SEEN``  ``spare_ch0_r3_c5_flop``   D ch0 next state, CLK ``clknet_leaf_114_clk``
ch0 true value   ``spare_ch0_r3_c5_inv``    flop QN
ch0 STATUS term  ``spare_ch0_r3_c5_nand2``  STATUS decode, true value
ID or STATUS     ``spare_ch0_r3_c4_nand2``  ``_1636_``, ch0 STATUS term
bit 1            ``spare_ch0_r3_c5_ao22``   tap ``_1812_`` twice, read load, ID or STATUS
ch1 events       ``spare_ch0_r3_c6_and3``   QN of ``event_q[1]`` bits 0, 2, 4
ch1 hold         ``spare_ch1_r3_c0_and3``   ch1 events, QN of bit 6, the flop's QN
ch1 next state   ``spare_ch0_r3_c6_nor2``   clear, ch1 hold
ch1 ``UE_SEEN``  ``spare_ch0_r3_c6_flop``   D ch1 next state, CLK ``clknet_leaf_105_clk``
ch1 true value   ``spare_ch0_r3_c6_inv``    flop QN
ch1 STATUS term  ``spare_ch0_r2_c5_and3``   read load, STATUS decode, true value
bit 9            ``spare_ch0_r2_c5_ao22``   tap ``_1328_`` twice, ch1 STATUS term twice
ID bit 0         ``spare_ch0_r2_c5_inv``    its tie cell, output to ``_2851_``/A1
===============  =========================  =============================================

Three pins are cut from their nets: ``_3784_``/C leaves ``_1812_`` for
the bit 1 AO22, ``_3034_``/C leaves ``_1328_`` for the bit 9 AO22, and
``_2851_``/A1 leaves ``_1131_``. The spare flops' clock pins join the
nearest leaf nets of the tree that clock registers only. These are leaves
of the ungated clock, the same as those of ``reg_rdata``, so the flops see
every edge. SE and SI stay on the tie cells (low), so the two flops stay
out of the scan chains and work as plain flops in every mode. After scan
shift they hold unknown values until the reset that section 5.3 requires,
and an ATPG run of the release 2.2 netlist takes them as non-scan cells:
the faults of the 18 cells (about 150 of the design's stuck-at faults
counted by pins, near 0.03%) are tested only through their effect on
``reg_rdata``. No ATPG run was made for this release.

The taps keep the hold and reset of ``reg_rdata``, because both new terms
carry the read load, which is low in reset and in every cycle without a
read. The new paths were timed on the flow's extraction before sign-off:
each trial and its slacks are in the run record Release 2.2, and the
ECO's sign-off times the layout at every corner. The ECO layout is proved
against the patched RTL by sign-off's equivalence and RTL checks, and the
random simulation above only screens the patch before layout.

The nets routed again are those whose pins change: the 18 new output
nets, the 16 existing nets that gain or lose a pin (eight event
complements, five decode and reset nets, three cut nets), the two leaf
nets of the tree and the five tie nets of the groups used, 41 in all,
with room for the router to take some neighbours. The sign-off goal
allows 150. No wire goes above M7, and M8, M9, V7 and V8
carry only the grid, so the change needs new masks for M1 to M7 and V0 to
V6 at most (the run record lists those that changed).


7.5 Release 2.3 metal-only change
---------------------------------

Release 2.3 corrects two register rules on the routed release 2.2 layout,
with metal and via changes only, and takes every block wire off the PHY
macros on M1 to M5 (Interface Specification, sections 10.4, 10.6 and
10.7). ``event_poison`` of each channel's merge unit no longer rises for a
merge whose old burst was uncorrectable, and a write to ``STATUS`` clears
``UE_SEEN`` bit 1 or 9 only where its data has that bit set.

The patch is found and mapped by script from the netlist of the patched
RTL and the release 2.2 layout's netlist, in which the two spare flops of
release 2.2 are taken as ``ue_seen_q``. Random simulation from matching
register states shows that only ``event_poison`` of both channels and the
two ``ue_seen_q`` registers get new next-state functions. The nets that
the patch reads are named in the release 2.2 patch or are the QN pins of
the registers below.

==============================  ===================================  ==============================
Function                        Net                                  Driver
==============================  ===================================  ==============================
old ``event_poison`` D, ch0     ``u_channel0.u_merge._03836_``       NOR2xp33 at x 44.7 um
old ``event_poison`` D, ch1     ``u_channel1.u_merge._04261_``       NOR2xp33 at x 146.0 um
!``stage_failed_q[5]``, ch0     ``u_channel0.u_merge._00041_``       its QN, at x 30.4 um
!``stage_failed_q[5]``, ch1     ``u_channel1.u_merge._00041_``       its QN, at x 205.8 um
!``reg_wdata[1]`` of the write  ``u_regs._0432_``                    QN of ``ctrl_wdata_q[1]``
!``reg_wdata[9]`` of the write  ``u_regs._0435_``                    QN of ``ctrl_wdata_q[4]``
STATUS decode, reset, strobe    ``eco_status_buf``, ``_0826_``,      release 2.2 (section 7.4)
                                ``_0750_``
==============================  ===================================  ==============================

In each channel the new D of ``event_poison`` is the old D AND the
complement of ``stage_failed_q[5]``. That flop stands 38 um (channel 0)
and 75 um (channel 1, x plus y) from ``event_poison``, whose old D comes
from a NOR2xp33, so a spare buffer beside the flop carries the complement
across and the AND3 takes the nearest free group to the NOR2 and
``event_poison`` (8 and 17 um from the NOR2). The clear of channel 0's bit, which
release 2.2 shared with channel 1, now takes the STATUS decode AND
``reg_wdata[1]``, and channel 1's bit gets a clear of its own with
``reg_wdata[9]``. ``ctrl_wdata_q`` holds only QN, so the decode is inverted
once and each product is a NOR2 of complements. The table gives the patch
cell by cell.

=====================  =========================  ===============================================
Term                   Spare cell                 Inputs
=====================  =========================  ===============================================
ch0 failed             ``spare_ch0_r2_c1_buf``    ``u_channel0.u_merge._00041_``
ch0 ``event_poison``   ``spare_ch0_r3_c2_and3``   old D, ch0 failed twice; output to the D pin
ch1 failed             ``spare_ch1_r2_c5_buf``    ``u_channel1.u_merge._00041_``
ch1 ``event_poison``   ``spare_ch1_r2_c1_and3``   old D, ch1 failed twice; output to the D pin
!STATUS decode         ``spare_ch0_r3_c4_inv``    ``eco_status_buf``
STATUS and bit 1       ``spare_ch0_r2_c2_nor2``   !STATUS decode, ``_0432_``; output to B2 of the
                                                  release 2.2 clear AO22
STATUS and bit 9       ``spare_ch0_r2_c5_nor2``   !STATUS decode, ``_0435_``
ch1 clear              ``spare_ch0_r3_c6_ao22``   ``_0826_`` twice, ``_0750_``, STATUS and bit 9;
                                                  output to A of the ch1 next-state NOR2
=====================  =========================  ===============================================

The release 2.2 layout was routed against an abstract that left M5 open
in the PHY pin rows and 144 nm bands open on M4 and M5 beside each supply
strip. The ECO reads the release 2.2 DEF with the corrected abstract
(Integration Notes, section 3), in which 48 nets have wires over the
macros, all on M5 in the north pin rows: 22 nets that do not reach the PHY
drop a V5 there, and 26 nets to DFI pins land their V5 on the pin, ten of
them partly beyond its inner end. Their wires are removed and routed
again with the patch's nets. No wire used the bands beside the strips.

The nets routed again are the eight new output nets, the ten existing
nets that gain or lose a pin (two failed complements, two old D nets, two
``ctrl_wdata_q`` complements, the STATUS decode, reset, strobe and the
release 2.2 clear), the eight tie nets of the groups used and the 48 nets
over the macros, 74 in all. The sign-off goal allows 150. As in release
2.2, M8, M9, V7 and V8 carry only the grid and must not change.

7.6 Release 2.4 metal-only change of the derivative
---------------------------------------------------

Release 2.4 makes the one register change of release 2.3 that the
derivative needs, on the routed release 2.1 layout and with metal and via
changes only, and takes every block wire off the PHY macros on M1 to M5.
``event_poison`` of each channel's merge unit no longer rises for a merge
whose old burst was uncorrectable (Interface Specification, section 10.4).
The ``UE_SEEN`` bits and the ``ID`` reading of releases 2.2 and 2.3 are not
part of the derivative.

The patch is found and mapped by script from the netlist of the patched
RTL and the release 2.1 layout's netlist. Random simulation from matching
register states shows that only ``event_poison`` of both channels gets a
new next-state function. The nets that the patch reads are listed below
with the places of their drivers in the release 2.1 layout.

==============================  ================================  ===============================
Function                        Net                               Driver
==============================  ================================  ===============================
old ``event_poison`` D, ch0     ``u_channel0.u_merge._03836_``    NOR2xp67 at (42.0, 113.1) um
old ``event_poison`` D, ch1     ``u_channel1.u_merge._04261_``    NOR2xp33 at (135.0, 112.3) um
!``stage_failed_q[5]``, ch0     ``u_channel0.u_merge._00041_``    its QN, at (34.9, 116.6) um
!``stage_failed_q[5]``, ch1     ``u_channel1.u_merge._00041_``    its QN, at (133.9, 77.2) um
==============================  ================================  ===============================

As in release 2.3, the new D of ``event_poison`` is the old D AND the
complement of ``stage_failed_q[5]``. The failed flop stands 28 um
(channel 0) and 35 um (channel 1, x plus y) from ``event_poison``, so a
spare buffer beside it carries the complement across, and the AND3 takes
the nearest free group to the old D's driver and ``event_poison``. The
table gives the patch cell by cell.

=====================  =========================  ===========================================
Term                   Spare cell                 Inputs
=====================  =========================  ===========================================
ch0 failed             ``spare_ch0_r3_c2_buf``    ``u_channel0.u_merge._00041_``
ch0 ``event_poison``   ``spare_ch0_r3_c3_and3``   old D, ch0 failed twice; output to the D pin
ch1 failed             ``spare_ch1_r2_c3_buf``    ``u_channel1.u_merge._00041_``
ch1 ``event_poison``   ``spare_ch1_r3_c3_and3``   old D, ch1 failed twice; output to the D pin
=====================  =========================  ===========================================

Read with the corrected abstract (Integration Notes, section 3), the
release 2.1 layout has 291 shapes of 92 nets over the macros, 40 nets over
``u_phy0`` and 52 over ``u_phy1``. 283 shapes of 90 nets are M5 in the
north pin rows, within 0.54 um of the macros' north edge. Net ``net8388``
crosses the south edge of ``u_phy0`` on M5, and net ``_0319_`` reaches
2.2 um into ``u_phy1`` near its west edge, on M5 and with an M4 wire and
its V4 against the macro's VSS strip. 31 of the nets reach a
DFI pin. Their wires are removed and routed again with the patch's nets.

The nets routed again are the four new output nets, the four existing nets
that gain or lose a pin (two failed complements and two old D nets), the
four tie nets of the groups used and the 92 nets over the macros, 104 in
all. The sign-off goal allows 150, as for release 2.3. M8, M9, V7 and V8
carry only the grid and must not change.


8 Power grid
============

The grid has M1 and M2 follow-pin rails, M5 and M6 straps over the logic and
SRAMs, and an M8 and M9 mesh whose M9 straps are the block's VDD and VSS
pins. M7 carries signals, so the grid crosses it only in via stacks. The
SRAM supply pins on M4 are joined from M5.

The straps are listed below. Each pitch holds one VDD and one VSS strap,
and both outlines use the same grid from the core's south-west corner.

=====  ==========  =============  ===========  ==================================
Layer  Direction   Width (um)     Pitch (um)   Role
=====  ==========  =============  ===========  ==================================
M1     horizontal  0.018          0.270 rows   follow-pin rails
M2     horizontal  0.018          0.270 rows   follow-pin rails
M5     vertical    0.120          2.7          straps over logic and register files
M6     horizontal  0.288          5.4          straps, joined to M9 in via stacks
M8     horizontal  1.600          27.0         mesh, between the M6 pairs
M9     vertical    1.600          13.5         mesh and block supply pins
=====  ==========  =============  ===========  ==================================

The PHY macro's supply pins are horizontal M4 strips along its two long
edges, parallel to M6, so no regular M6 strap can reach them through the
M5 obstruction. The grid script finds each strip by query, lays an M6 strap
of the same net over it, and joins the two with V4 and V5 arrays along its
length. The macro's M5 obstruction leaves the strips open for those vias.

The static drop on each rail must stay within 3% of 0.70 V, which is 21 mV.
The analysis uses the workload run's activity for the logic and adds the
fixed loads below.

=========================  =====  ============  ==========
Load                       Count  Each (mW)     Total (mW)
=========================  =====  ============  ==========
PHY macro                  2      12            24
128x64 SRAM                10     4             40
64x64 SRAM                 8      3             24
Total                                           88
=========================  =====  ============  ==========

The fixed loads draw 88 mW / 0.70 V = 126 mA, much of it near the south edge.
The 21 mV is the block's share from its M9 pins to the cells. The chip's
grid above M9 has its own share of the chip's limit.


9 Timing budgets
================

The budgets below are derived for the 833 ps period of release 2.0 at SS,
with those of the 937 ps period of the earlier releases beside them. Port
delays count from the mean clock arrival at the registers, so the insertion
delay cancels and only the clock path's variation counts against a port.
The port budgets are absolute figures, so the shorter period comes off the
block's share alone. The figures used are 28 ps setup uncertainty, a scan
flop clock-to-Q of about 85 ps and setup of about 55 ps (51 to 56 ps at SS),
10 ps of clock variation at the ports (section 6) and a 5% derate on each
data path. The SRAM figures carry the 10% derate and are estimates.

============================  ======================================================  ==========  ==========
Path                          Arithmetic at 833 ps (ps)                               833 ps      937 ps
============================  ======================================================  ==========  ==========
Register to register          (833 - 28 - 55) / 1.05 - 85                             about 630   about 730
North input to register       (833 - 375 - 28 - 55 - 10) / 1.05                       about 350   about 445
Register to north output      (833 - 375 - 28 - 10) / 1.05 - 85                       about 315   about 415
West input to register        (833 - 470 - 28 - 55 - 10) / 1.05                       about 255   about 355
Register to west output       (833 - 470 - 28 - 10) / 1.05 - 85                       about 225   about 325
SRAM read to register         (833 + 55 - 28 - 55 - 240) / 1.05                       about 540   about 635
Register to SRAM input        (833 - 55 - 28 - 55) / 1.05 - 85                        about 575   about 675
DFI write register to macro   (833 - 90 - 60 - 28 - 10) / 1.05 - 85                   about 530   about 630
Macro read data to register   (833 + 90 - 220 - 28 - 55 - 10) / 1.05                  about 580   about 680
============================  ======================================================  ==========  ==========

Each budget is the logic and wire delay allowed on the path. The SRAM read
uses 218 ps x 1.1 = 240 ps clock to data and gains the 55 ps of its early
clock, and the SRAM inputs lose it again against their setup of
50 ps x 1.1 = 55 ps. The DFI write inputs must meet 60 ps of setup at a
macro clock pin reached 90 ps early, and the read data is valid 220 ps after
that pin. In shift mode the 10 ns period leaves all paths far inside their
budget.

Hold is checked at SS and FF with 8 ps uncertainty. The macro's 25 ps hold
falls 65 ps before the register clock, and the SRAM hold of 55 ps is
cancelled by the early SRAM clock, so neither needs hold buffers.

Neither macro clock aim depends on the period, so both stay at 833 ps. The
PHY's lead is its internal insertion, and the register files' lead covers
their derated hold, which the shorter cycle does not change. At 833 ps the
register file inputs keep about 90 ps of setup slack and the DFI write
inputs over 340 ps on the release 2.0 layout (run record Release 2.0,
section 2.2).

The north input budget keeps each port register within about 40 um of its
pin. The transit stages of ingress and read return give the 100 to 120 um
between the north band and the macro rows a full register-to-register
cycle. The correction and fold XOR trees and the queue-merge loop cannot be
pipelined further without breaking the fixed latencies, so SLVT cells (at
most 25% of the cells) are kept for them.


10 Main sizes
=============

10.1 Cells and area
-------------------

The plan's estimate is 50,000 cells at about 0.16 um\ :sup:`2` each, so
about 8,000 um\ :sup:`2` of cells. The register bits of the pipelines of
section 4 are estimated below for one channel.

====================  =============  ==============================================
Unit                  Register bits  Main stages
====================  =============  ==============================================
``wdp_ingress``       1,350          port, transit, syndrome, corrected
``wdp_queue``         410            slot states (128 x 3), issue register
``wdp_read_tracker``  850            FIFO (32 x 15), tracker entries
``wdp_merge``         1,750          read, corrected, merged, write-back
``wdp_transcode``     840            read data, corrected, DFI, second half
``wdp_read_return``   1,380          capture, assembly, syndrome, corrected, output
Channel total         6,580
====================  =============  ==============================================

Two channels and the register block (about 430 bits) give about 13,600
register bits. As SDFHx1 scan flops of 0.3645 um\ :sup:`2` they take about
5,000 um\ :sup:`2`, which leaves about 0.08 um\ :sup:`2` for each of the
other 36,400 cells. That is low for logic built mostly of XOR2 cells
(0.131 um\ :sup:`2`), so the first synthesis may show up to about
8,600 um\ :sup:`2` of cells. The outline is taken from the first synthesis
report in either case.

10.2 Outline
------------

The macros take the area below.

=============================  =====  ===================  ===================
Macro                          Count  Each (um\ :sup:`2`)  Total (um\ :sup:`2`)
=============================  =====  ===================  ===================
``fakeregfile_128x64``         10     8.36 x 33.6 = 281    2,809
``fakeregfile_64x64``          8      8.36 x 28.0 = 234    1,873
``phy_dfi_dp``                 2      60 x 30 = 1,800      3,600
Total                                                      8,282
=============================  =====  ===================  ===================

At 52% utilization, counting macros as placed area, the core is
(8,000 + 8,280) / 0.52 = 31,300 um\ :sup:`2`. A 5:3 rectangle of that area
is about 228 x 137 um, which is the plan's estimate. With 8,600 um\ :sup:`2`
of cells it would be about 233 x 140 um. Each channel half is then about
114 um wide, and the PHY macro with its 4 um halo takes 68 x 34 um of it.

10.3 Merge tracker entries
--------------------------

Each tracker entry holds about 11 register bits (busy, landed, granted, old
burst uncorrectable, slot) and its share of the allocation and grant logic,
about 40 cells in one channel and 80 in the block. Over the accepted range
of 16 to 48 entries ``MERGE_ENTRIES`` therefore moves the count by about
1,300 cells either way from its value at 32. These figures are the plan's
estimates. The merge buffer has 64 rows, so any setting fits it.

The first synthesis (section 10.4) set ``MERGE_ENTRIES`` to 48.

10.4 First synthesis
--------------------

The first synthesis of the full RTL at the slow corner, with registers kept,
gave the counts below for three settings of ``MERGE_ENTRIES``.

=================  ======  =========
``MERGE_ENTRIES``  Cells   Registers
=================  ======  =========
16                 43,643  12,643
32                 45,166  13,330
48                 46,357  13,507
=================  ======  =========

Each entry costs about 37 cells, close to the estimate above. The upper end
of the range comes nearest 50,000 cells and is the chosen setting. It stays
about 3,600 cells (7%) short in this trial, and 4,755 cells (9.5%) short in
the synthesis that the flow uses (45,245 cells, see the run record First
synthesis). The register count is higher than the plan
assumed (13,500 against about 10,000), but the other cells number about
32,900 against the plan's 40,000, so the design is smaller in cells and
larger in flip-flop area than estimated. Note that legal traffic keeps at most about 38 entries busy: 32 merge
notices can wait in the read-command FIFO, and at one burst every two
cycles about six more sit between the FIFO pop, in the cycle after the
first half of the old burst is taken, and the entry's release at m+5. At 48 entries the bound of protocol rule 2 therefore does not bind a
scheduler that keeps the other rules, and a full tracker is reached only by
breaking one of them (the bench does so with issues one cycle apart). No
logic is added to reach the count. The specification's ``cells`` limit is a
ceiling at twice the estimate, because synthesis settings alone move the
count by half; the estimate of about 50,000 is the figure that the measured
counts here and in the run records are set against. The layout's own count, with scan, clock tree and repair
buffers, is kept in the run records.

10.5 Sizes at 833 ps
--------------------

Release 2.0 synthesizes the same RTL for 833 ps. The sizes below are those
of the release 2.0 synthesis and its final layout (run record Release 2.0,
sections 1.2 and 3), against release 1.3 at 937 ps. The outline and the
starting utilization stay, because the shorter clock cost repair no more
area than the longer one did.

=================================  ============  ============
Size                               937 ps (1.3)  833 ps (2.0)
=================================  ============  ============
Cells at synthesis                 50,802        52,201
Cells placed, with scan and tree   60,735        60,762
Registers                          14,460        14,460
Cell area after layout (um2)       9,308.6       9,321.2
SLVT share of cells                2.5%          2.3%
=================================  ============  ============


10.6 Sizes of the compact outline
---------------------------------

The compact derivative lays out the release 2.0 synthesis. Its sizes are
given below against release 2.0, from the recorded sign-off runs of both
layouts (run record Release 2.1, section 3).

=================================  ============  ============
Size                               5:3 (2.0)     4:3 (2.1)
=================================  ============  ============
Cells at synthesis                 52,201        52,201
Cells placed, with scan and tree   60,762        60,831
Clock tree buffers                 1,097         1,164
Cell area after layout (um2)       9,321.2       9,311.7
Placed utilization of the core     54.9%         66.5%
SLVT share of cells                2.3%          2.7%
Signal wire (um)                   568,868       561,840
=================================  ============  ============


11 Protocol models
==================

The slot and merge protocol and the queue-port pipeline are model-checked
with two Murphi models (``model/protocol``, run by ``make model`` outside CI,
about 30 s together). Both pass on the design. Each has deliberately broken
variants, run by the same target, which must fail.

11.1 Slot and merge messages
----------------------------

The first model takes each transfer between the scheduler and one channel as
one step: write (masked or not), merge notice, old data return (correctable
or not), merge done or merge error, issue, and reset. A message that a state
does not expect is an error. It checks that the scheduler and the block agree
on every slot, that an issued slot carries its new bytes over the old burst,
that an uncorrectable old burst never reaches DRAM as clean data, that read
data pairs with its notice across a reset, and that every slot can still be
freed. It runs with two slots, a read-command FIFO of two and one or two
tracker entries (30,780 and 84,204 states). The broken variants reproduce the
failing cases of DR-3 (write-back of an uncorrectable old burst), DR-4 (the
quiet window ending with reads in flight), the second review's case of a
slot locked by two merge errors, and a scheduler that counts merges on
``chC_rdcmd_ready`` alone.

It leaves out cycle timing, issue spacing and the ingress pipeline. A burst
is two one-byte words, only word 0 can arrive uncorrectable, and an old
burst fails as a whole. The DRAM address equals the slot, so the address rule
holds by construction. The quiet window is reduced to "no read in flight",
which the 120-cycle read bound and the 128-cycle window provide. Enables,
counters and the first-error log are not modelled.

11.2 Queue-port pipeline
------------------------

The second model steps one channel cycle by cycle: the ingress pipeline, the
issue register and its read-port priority, the merge grant in a cycle with
the issue register empty, the merge stages m to m+5 with the write-back on
the write port and ``chC_wr_ready`` low at m+1, the slot state updates, the
tracker entry landing after its merge-buffer write, the FIFO pop on the
second half and reset. It checks that the queue write port never has two
writers, that no SRAM address is read and written in one cycle, that no
ingress burst is lost, that no merge-buffer entry is read before its write,
that issues and merges read the right slot, and that no state is stuck. It
runs with three slots, two entries and a FIFO of two (80,726 states). Its
broken variants reproduce DR-5 (a write-back at m+4 with the ready bubble a
cycle late) and an issue three cycles after its write.

It leaves out data (SRAM words are tags), uncorrectable old data, ordinary
reads, reads across a reset and the quiet window, the drain stages after the
queue read, counters and the log.

11.3 Decisions taken from the models
------------------------------------

Writing the models settled the points below, which the Interface
Specification states as rules.

- The scheduler is reset with the block and drops its outstanding notices,
  because a ``chC_merge_valid`` that the reset cleared never comes.
- Read data reaches the DFI pins no earlier than the cycle after its notice
  was accepted (the specification asks for 4 cycles, with margin).
- An unmasked slot may be issued exactly 4 cycles after its write.
- After a merge error, retries and rewrites are allowed without limit.
- An event in cycle m+5, one cycle before ``chC_merge_valid``, was checked
  against the merge's outcome in release 1.1, so a write sent then for a
  slot whose merge fails went unflagged. From release 1.2 the completing
  merge's slot is checked as MERGING in that cycle (Interface Specification,
  section 7.1), built as an ECO on the release 1.1 layout.

Two weaknesses were found by reasoning and are kept as known limits. A
poisoned word stops at the drain, because DRAM has no place for the poison,
so it is stored with a valid link code and later reads back as clean data
(the drain counts and logs it). A merge fails as a whole when its old burst
has an uncorrectable lane, even where the new bytes replace every byte of
that lane.
