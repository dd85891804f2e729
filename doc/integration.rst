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
edge. The core outline is about 228 x 137 um by the plan's estimate and is
fixed from the first synthesis (Design Plan, section 10.2). The ports, the
protocol the scheduler must keep and the registers are defined in the
Interface Specification.


2 Edges and pins
================

2.1 North edge
--------------

The north edge carries 1,300 pins on M5 and M7. The wide buses
(``chC_wr_data``, ``chC_wr_ecc``, ``chC_wr_mask``, ``chC_rd_data`` and
``chC_rd_ecc``) take 1,216 of them in the scheduler's byte-interleaved
order. Each byte of channel 0 stands beside the same byte of channel 1, and
each fabric word is laid out as its eight data bytes, then its check byte,
then, for writes, its mask byte. The order of one write word is shown below.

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

2.2 South edge
--------------

The PHY macro of each channel is centred on the south edge of its half,
flush with the core, in orientation R0. The ``phyC_*`` ports (290 for each
channel) stand on M5 straight below the macro's PHY-side pins, and no block
logic touches them. The PHY slice connects to these ports by abutment.

2.3 West edge
-------------

The west edge carries ``clk`` at its middle, ``rst_n``, the register port
and the scan ports, 110 pins on M4 and M6. Their input and output delay is
470 ps.


3 PHY macro views
=================

The PHY team gave figures for its DFI data-path macro, and the project
writes the macro's views from them. They serve synthesis, the layout and
sign-off.

The LEF view describes a block of about 60 x 30 um with the properties
below.

* The DFI pins are on the north edge and the PHY-side pins on the south
  edge.
* VDD and VSS are M4 strips along both long edges.
* A 4 um halo surrounds the macro.
* Obstructions cover M1 to M5 over the macro, except that M5 is left open
  above the M4 supply strips, so that the block's grid can reach them with
  V4 and V5 arrays.

The Liberty views are written for the SS, TT and FF corners and hold the
timing below, which the PHY team gave as single figures.

==========================================  =========
Arc                                         Value
==========================================  =========
``dfi_wrdata*`` setup to ``clk``            60 ps
``dfi_wrdata*`` hold after ``clk``          25 ps
``dfi_rddata*`` valid after ``clk``         220 ps
internal clock insertion from ``clk``       90 ps
==========================================  =========

The insertion delay is written as clock-tree-path arcs, so that the block's
clock tree reaches the macro pin about 90 ps before its own registers. The
macro draws 12 mW at full load, which the IR analysis adds.


4 Clock and reset
=================

The block has one clock, ``clk``, at 1.067 GHz. The register port runs on
it as well, and there is no other clock and no crossing. The macros and all
SRAMs are clocked from the block's own tree.

``rst_n`` is synchronous and active low. It must be low for at least 4
cycles with ``clk`` running. It reaches the logic after three register
levels, and the ready outputs are low in every cycle in which the logic is
in reset and high from the first cycle after it (Interface Specification,
section 9). A reset acts on the whole block. The outputs are unknown until
the first reset after power-up, and functional operation after scan shift
starts with a full reset.


5 Scan
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` as the shift enable. Shift runs at 100 MHz, and
``scan_en`` also opens every clock gate. The scan flops have an inverting
output, so each chain inverts at each stage. Each chain ends on a reset
flip-flop, so that ``scan_out`` is known after reset. SRAMs and macros are
not in the chains. The chains are stitched in the layout, and the
scan-inserted netlist is the view that describes them.


6 Power
=======

VDD and VSS are M9 straps of the block's mesh, and the chip's grid connects
to them. The supply is 0.70 V. The block's own share of the static IR drop
is 3% (21 mV) on each rail, from its M9 pins to the cells, with 12 mW for
each PHY macro, 4 mW for each 128x64 SRAM and 3 mW for each 64x64 SRAM
added to the logic's power (Design Plan, section 8). The drop in the chip's
grid above M9 adds to it, so the chip's budget must leave that share to the
block.


7 Hand-off views
================

``make`` builds the views below from a checkout of the repository.

================================  ============================================================
View                              Content
================================  ============================================================
GDS                               layout of the block, merged with the cell and SRAM layouts
LEF                               abstract of the block with its pins, blockages and M9 supply
Liberty, SS, TT and FF            timing model of the block at each corner
Scan-inserted netlist             netlist with the 16 stitched chains
SPEF                              extracted parasitics of the routed block
SDC, ``func`` and ``shift``       constraints of each mode
PHY macro views                   the project's LEF and SS, TT and FF Liberty of ``phy_dfi_dp``
North pin order                   position and layer of every north pin
================================  ============================================================


8 Estimates and open items
==========================

Some figures are estimates, and some points must be settled outside the
block.

* The SRAM views are typical only. They carry a 10% derate at the slow and
  fast corners, and any figure that rests on them is an estimate.
* The PHY macro views are the project's, written from the PHY team's
  figures, and the same figures stand at all three corners. If the PHY team
  delivers views of its own, the macro-boundary paths must be closed again
  against them.
* The fabric and link check matrices and the bit mapping are the project's
  own. They must be confirmed against the scheduler's specification and the
  LPDDR5X device datasheet before tape-out (Interface Specification,
  section 5.5).
* The scheduler must keep the address rule for masked writes (Interface
  Specification, section 7.2, rule 5), which the block cannot see or check.
