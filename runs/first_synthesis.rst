===============
First synthesis
===============

1 Run
=====

The full RTL was synthesized at the slow corner (SS, LVT, RVT and SLVT
cells, registers kept with their true polarity, PHY macro as a black box)
before any layout. The outline was frozen from this run. The synthesis
script is ``tools/synth.tcl`` and the figures come from
``scripts/synth_summary.py``.

2 Counts
========

The table gives the counts of the first synthesis (``MERGE_ENTRIES`` = 32)
and of the synthesis that followed once the parameter was set.

=================================  ================  ================
Figure                             First (32)        Set (48)
=================================  ================  ================
Standard cells                     44,368            45,245
Registers                          13,210            13,818
Cell area (um2)                    7,140.5           7,341.8
Cell area, flops as scan (um2)     8,103.5           8,349.1
Macro area (um2)                   8,182.5           8,182.5
SLVT share of cells (%)            1.2               1.1
Utilization on the frozen core     52.0              52.75
=================================  ================  ================

A trial of the three settings with the same libraries and registers kept
gave 43,643 cells at 16, 45,166 at 32 and 46,357 at 48, about 37 cells a
tracker entry in each channel. ``MERGE_ENTRIES`` was set to 48, the setting
nearest 50,000 cells. The count stays 4,755 cells (9.5%) below 50,000 in
this script's mapping, which the Design Plan (section 10.4) explains. No
logic was added to close the gap.

3 Outline
=========

The core was sized from the first run to 52% utilization with every flop
counted as its scan twin and the macros as placed area: 228.474 x 137.160 um
(4,231 sites by 508 rows, a ratio of 1.67), in a die of 230.634 x 139.320 um.

4 Units
=======

The synthesis keeps the units as levels until the netlist is written flat,
which gives the area of each unit for the floorplan. The areas below are
from the run at 48 entries, per channel.

==================  ======  ==========
Unit                Cells   Area (um2)
==================  ======  ==========
wdp_ingress         3,622   602.8
wdp_queue           3,516   1,821.4
wdp_read_tracker    2,791   489.2
wdp_merge           4,762   1,759.6
wdp_transcode       3,019   508.6
wdp_read_return     3,832   631.4
wdp_regs (shared)   2,112   291.0
==================  ======  ==========

The queue and merge areas include their SRAM macros (five and four).
