======================
Design Review Record
======================

-----------
Heinola-WDP
-----------


1 Review
========

The plan was reviewed before design work by engineers who had no part in
it and who were given only the requirements and the plan. Each finding
came with a case worked through the plan step by step, and the plan was
fixed before the RTL was written. A second review of the revised protocol
found the cases R2-1 to R2-5. The current plan and specification are the
Design Plan and the Interface Specification.


2 Findings
==========

The table below lists each finding with its failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Bench
runs are named by their plusarg, and the testbench lists them. Every bench
run named here passes in the sign-off bench check of the RTL of 21 December
2026 (11 of 11 runs), and the runs of the flow are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A merge overwrote the drain's corrected register. With an issue in
       cycle 0 and a merge granted in the free cycle 2, the second DFI cycle
       of the issue carried the merge's words 2 and 3 under the issue's
       check bits, and at full drain rate this hit each burst while a merge
       was waiting.
     - high
     - The merge has its own read, correction and decoder stages. Transcode
       loads a second-half register beside the macro in cycle 4, and only
       an issue loads the DFI write registers.
     - bench runs merge_stress and workload
   * - DR-2
     - The pin order gave each word a mask nibble, but each word has a mask
       byte, so 32 mask pins had no position.
     - medium
     - Each word is laid out as eight data bytes, its check byte and, for
       writes, its mask byte, interleaved between the channels (1,216 wide
       pins).
     - pin-order check of the floorplan check script
   * - DR-3
     - An uncorrectable old burst was merged and encoded with valid check
       bits. A two-bit link error in the old data of a slot was parked,
       merged and sent to DRAM as clean data, and the same encode hid an
       ingress double error in a masked burst.
     - high
     - An uncorrectable old burst is not written back. The merge reports
       ``chC_merge_err`` and the slot may be merged again. An uncorrectable
       new word keeps poisoned check bits (XOR 8'h03) through the merge.
     - bench run errors, and the slot and merge protocol model (make model)
   * - DR-4
     - Read data in flight across a reset was paired with notices sent after
       it. With eight reads outstanding, a short reset emptied the FIFO and
       a new merge notice took a burst from before the reset. A burst that
       arrived from its second half on misframed all later bursts.
     - high
     - A quiet window holds ``chC_rdcmd_ready`` low after release. Data
       that finds the FIFO empty is dropped and counted, and framing
       restarts after the window.
     - bench run reset
   * - DR-5
     - The write-back reservation came one cycle late. With a grant in cycle
       m and the write-back in m+4, the burst accepted in cycle m, whose
       ready was set in m-1, landed in m+4 and was lost.
     - high
     - The merge has a fixed depth with its queue write at the end of cycle
       m+5, and ``chC_wr_ready`` is low in cycle m+1.
     - the queue-port model (make model), and bench run merge_stress
   * - DR-6
     - Ports took transfers in the first reset cycles, and the issue port
       could not refuse at all. Behind a two-level reset tree, a ready
       loaded while the leaves were released was high in the cycle they
       cleared, so a burst was taken and wiped. An issue sent during reset
       was lost.
     - high
     - Ready and acknowledge registers are reset from the tree level ahead
       of the leaves. ``chC_issue_ready`` was added, which brings the north
       pins to 1,300. Operation after scan shift starts with a full reset.
     - bench run reset, with a transfer offered on every port in every
       reset cycle and in the first cycle after release
   * - DR-7
     - Control outputs were unknown after reset: error flags, merge slot,
       ``reg_rdata`` and the chain ends on ``scan_out``.
     - medium
     - Every narrow control output is reset, a gated bank's clock gate is
       open during reset, and every chain ends on a reset flip-flop.
     - the four-state reset simulation, and the scan shift simulation of
       every chain
   * - DR-8
     - The logic bands of the first floorplan could not hold their logic,
       with 20 um of height in each half for about 3,000 um\ :sup:`2` of
       cells, 135% of the raw row area.
     - medium
     - The columns beside the macro and the SRAM rows are logic regions,
       sized from the synthesized area of each unit.
     - first placement density and congestion maps (runs/)
   * - DR-9
     - The outline assumed 0.13 um\ :sup:`2` for each cell, which leaves
       too little for the logic cells once the scan flops are counted. The
       registers and the XOR trees put the mean near 0.16 um\ :sup:`2`.
     - medium
     - The plan uses 0.16 um\ :sup:`2`, about 8,000 um\ :sup:`2` of cells
       and a core near 228 x 137 um, and the outline is taken from the
       first synthesis.
     - first synthesis report (runs/)
   * - DR-10
     - The output budgets were said to leave out the clock insertion delay.
       That part does not hold, because port delays count from the mean
       clock arrival, so the insertion cancels. The register-to-register
       budget did leave out the scan flop setup (51 to 56 ps at SS), and
       the port budgets left out the clock path's variation.
     - medium, in part
     - Register to register is budgeted at about 730 ps, and the ports
       carry the clock variation. The insertion delay needs no change.
     - placed timing at SS with scan flops (runs/)
   * - DR-11
     - The PHY macro's M4 supply pins could not be reached by regular M6
       straps, because both layers run horizontally and M5 is blocked over
       the macro.
     - medium
     - The grid script finds each supply strip, lays an M6 strap of the
       same net over it and joins them with V4 and V5 arrays. The macro's
       obstruction leaves M5 open over the strips.
     - grid and IR checks of sign-off, with 12 mW for each macro, and the
       unconnected-supply check of the CI flow
   * - R2-1
     - An uncorrectable old burst could lock a slot for good. A retried
       merge failed again, an issue was forbidden and so was a new write.
     - high
     - After any merge error the scheduler may send another merge notice
       or write the slot again. The slot state FAILED allows both.
     - bench runs errors (a failed merge retried and issued) and protocol
       (a failed merge followed by a legal rewrite of the slot); the slot
       and merge model, whose broken variant locks the slot after two
       failed merges
   * - R2-2
     - The quiet window could end while old read data was still arriving,
       because nothing bounded the read latency.
     - high
     - Rule 2 bounds the last data cycle of a read to 120 cycles after its
       notice was accepted, and the quiet window is 128 cycles.
     - bench run reset
   * - R2-3
     - Neither check matrix nor the bit mapping was defined, so the block,
       the reference model and the testbench had nothing common to follow.
     - high
     - Fixed in part. Both matrices and the mapping are defined in the
       Interface Specification, and the block, the reference model and the
       testbench follow them. Their confirmation against the scheduler's
       specification and the DRAM datasheet is open, because those
       documents are not available.
     - bench runs workload and errors against the reference model, and no
       test for the open part
   * - R2-4
     - Two masked writes to one DRAM address can lose bytes. The second
       merge reads the old burst before the first merged burst reaches
       DRAM, and the block sees no addresses.
     - high
     - Fixed in the specification as a scheduler rule. A merge read goes
       out only after every older write to that address was issued, and no
       younger write is issued before the merged slot. The block cannot
       check this.
     - none, since no block test can see it
   * - R2-5
     - A registered ``chC_rdcmd_ready`` cannot depend on whether the notice
       in the same cycle is a merge, so the planned ready rule could not be
       built.
     - high
     - The ready covers only the read-command FIFO. The scheduler keeps at
       most ``MERGE_ENTRIES`` merges outstanding, counted to
       ``chC_merge_valid``, and the entry is freed before that pulse. A
       merge notice that finds no free entry is a violation (MERGE_FULL),
       counted and logged, and its data is dropped.
     - bench runs full and protocol


3 Review of the compact outline
===============================

The compact outline of release 2.1 (Design Plan, section 7.3) was reviewed
by reading only the Interface Specification and the Design Plan, with no
layout or run record, as the plan stood before the derivative was signed
off. The findings are listed below with their fix and the test or run that
covers each. CF-13 and CF-14 come from a second reading of the same two
documents. The runs are those of the run record Release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - CF-1
     - The plan kept the placer's 60% target and said that the north and
       logic bands would take the higher density, but 4,660 / 7,400 um2 is
       already 63% of all the free area of a half, so no band could.
     - high
     - The placer's target is 63% in this outline, the lowest that its
       free area allows (the placer had raised the 60% to it, with the
       same placement). The plan gives the density at placement (59%) and
       after repair (63%).
     - placement density map and global placement figures of the run
       record, section 2.1; the placement check of sign-off
   * - CF-2
     - The section gave no result of the compact layout except its IR
       drop: no slack, cell count, area, SLVT share, overflow or DRC.
     - high
     - The sizes of the compact layout are in the Design Plan, section
       10.6, each from the run record, which holds the trials at placement
       and global route and the sign-off of the final layout.
     - sign-off of the final layout (run record, section 3.1) and the
       release run
   * - CF-3
     - Every north pin and the ``phyC_*`` pins move with the outline, and
       the plan gave no positions or what the abutting scheduler partition
       and PHY slice must do.
     - high
     - The Integration Notes, section 11, give the placement rule, the
       macro moves (9.9 um and 29.8 um west) and what the chip does
       differently. The derivative's LEF and pin-order file are hand-off
       views.
     - floorplan check (pin order, south pins below their macro pins) and
       ``make handoff-checks`` (LEF against the pin order and the layout)
   * - CF-4
     - The queue row was 62.8 um with three channels in section 7.1 and
       56.1 um with two in section 7.3, and the column table used 55.8 and
       47.4 um. The fifth SRAM's pin access was not stated.
     - medium
     - Section 7.1 now gives the row as built in both outlines (two
       channels, the fifth SRAM mirrored with its pins to the east logic
       column, 56.1 and 47.6 um as placed), and the columns are measured on
       the layout.
     - floorplan check (rows, channels, orientations, soft blockages)
   * - CF-5
     - The column beside the PHY macro included its 4 um halo, and no
       unit area was set against the columns.
     - medium
     - The plan states that the PHY column is given to the macro edge and
       that 4 um of it is the halo. No area table by unit and region was
       made; the density map and the class paths show that the columns
       hold their logic.
     - placement density map (run record, section 3.5) and the class path
       table (section 3.4)
   * - CF-6
     - The row positions give an 8.1 um DFI band, a 3.1 um gap and 30.3 um
       for the logic and north bands, against the stack of section 7.1.
     - medium
     - Section 7.1 gives the row positions, bands and gap as built. They
       are the same in both outlines, because they depend on the height.
     - floorplan check (rows above the PHY halo, merge-buffer row above the
       queue row)
   * - CF-7
     - The macro area of 8,182.5 um2 differs from the 8,281.6 um2 of
       section 10.2, which would give 64.4%.
     - medium
     - The plan names both: starting utilization is measured from the
       synthesis report, whose Liberty areas give 8,182.5 um2, and the LEF
       outlines give 8,277.6 um2.
     - floorplan check (starting utilization from the synthesis report,
       window 63 to 65%)
   * - CF-8
     - North-edge routing was covered only by the pin spacing, with about
       608 nets crossing the centre line and 18% fewer vertical tracks.
     - medium
     - The run record gives the global route overflow by area (66 tracks,
       29 in the north band, all horizontal) and the plan the 186.6 um pin
       span. The detailed router cleared every overflow.
     - global route report (run record, section 2.1) and sign-off's
       routing check (no marker)
   * - CF-9
     - Section 8 gave no strap pitches, the drop went down although the
       current density rose, and the current of each M9 pin rose.
     - medium
     - Section 8 lists the straps. The Integration Notes give the drop of
       each rail and the current of each M9 pin. The lower drop is
       sign-off's figure and was not analysed further.
     - sign-off's IR and grid checks of the final layout
   * - CF-10
     - The clock leads and the earlier mean arrival were claimed without
       figures.
     - medium
     - The Integration Notes, section 11, give the mean arrival and the
       macro leads of the compact layout at SS and FF.
     - the project's clock report (own checks) and the ECO stage's macro
       tap report
   * - CF-11
     - The core's aspect ratio is 1.375, not 4:3, and section 1 named only
       the 5:3 outline.
     - low
     - The plan calls the outline about 4:3 and gives its ratio, and
       section 1 lists the derivative's outline and utilization.
     - floorplan check (aspect window 1.28 to 1.38)
   * - CF-12
     - No figure of section 7.3 named its run.
     - low
     - The figures of the compact layout name the run record Release 2.1.
     - none, a documentation fix
   * - CF-13
     - The halves are not mirror images: the register block, the clock
       entry, the reset and the scan buffers all stand in channel 0's
       narrower west columns.
     - low
     - Stated in the plan. The register port and west port classes close
       with margin on the compact layout.
     - class path table (register port, west inputs and outputs)
   * - CF-14
     - The Design Plan, section 6, gives the register files' hold as 50 ps
       (55 ps derated) and later as 20 ps.
     - low
     - The 20 ps is the smallest lead that the project's clock report
       accepts at SS, not the register files' hold, which is 50 ps in
       Liberty (55 ps derated). Section 6 now says so.
     - the project's clock report (SRAM clock at least 20 ps ahead at SS:
       50.3 ps on the compact layout) and sign-off's hold check at SS and
       FF


4 Review of the release 2.2 change
==================================

The release 2.2 change and its gate-level patch (Interface Specification,
sections 8, 9 and 10.6 to 10.7; Design Plan, section 7.4) were reviewed by
reading only those two documents, with no RTL, netlist, layout or run
record, after the first ECO layouts had been routed and before sign-off.
The findings are listed below with their fix and the test or run that
covers each. The runs are those of the run record Release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The software note read the counters before writing ``STATUS``, and
       claimed that an event between the read of ``STATUS`` and its write
       still counts in its counter. An event between a counter's read and
       its clearing write is lost from the count, and an event after the
       ``STATUS`` write leaves the bit set over cleared counters.
     - high
     - The handler writes ``STATUS`` straight after reading it, so the
       bit misses no event; the note says that a counter loses events
       between its read and its clear, as before release 2.2.
     - the bench's clear-beside-event case of the run ``ue_seen``
   * - R2-2
     - The bit 9 AO22 was given three inputs, so by the table's own reading
       the fourth would stay on the tie cell and bit 9 would never read 1.
     - high
     - The table gives the term on both inputs of the pair, and the plan
       says that a pair input named once takes its net on both. The layout
       was right; the table was not.
     - sign-off's equivalence and RTL checks of the ECO layout; the bench's
       channel 1 cases of the run ``ue_seen`` on the gate-level netlist
   * - R2-3
     - The polarity of the reset net ``_0826_`` was not given; an
       active-low net would keep ``UE_SEEN`` from ever setting.
     - medium
     - The plan states that ``_0826_`` is the INVx6 of the QN of
       ``reset_regs_q``, high in reset.
     - sign-off's equivalence check; the bench's reset case
   * - R2-4
     - The gate ``_2851_`` and the polarity of ``_1131_`` were not given,
       so the ID bit 0 change could not be checked from the plan.
     - medium
     - The plan names the OAI22 and the meaning of its A pair, and why A1
       high removes the address-0 term.
     - the bench's ID read; sign-off's RTL check
   * - R2-5
     - The plan did not map event bits 0, 2, 4 and 6 to the four events,
       nor say that ``event_q`` is the stage that the counters add.
     - medium
     - Both are stated, with the code table of the Interface
       Specification, section 10.5.
     - the bench's per-event cases, which check the bit against the
       counter in the same cycle
   * - R2-6
     - The plan did not say that the two leaf nets are ungated; behind a
       clock gate the flops would miss edges. The skew added was not given.
     - medium
     - The plan says that the leaves are of the ungated clock and clock
       registers only. The run record gives the flops' arrivals against
       the mean.
     - sign-off's equivalence check (clock source and edge of every
       register) and clock check; ``make eco-paths``
   * - R2-7
     - Only release 2.0 slacks were given, with no estimate of the new
       paths, the x1 drivers over up to 27 um or the new flops' setup and
       hold.
     - medium
     - The run record gives every trial and the new paths at SS and FF;
       the plan points to it.
     - ``make eco-paths``; sign-off's slack check at SS and FF
   * - R2-8
     - The tie of the flops' SE pins, their unknown value after shift and
       the need for new ATPG patterns were not stated.
     - medium
     - Stated in the plan and in the Integration Notes, section 14.
     - none, a documentation fix; the own scan shift check on the ECO
       netlist keeps the chains of release 2.0
   * - R2-9
     - Only random simulation of the patch was named; no formal check of
       the ECO layout against the release 2.2 RTL.
     - medium
     - The plan names sign-off's equivalence check (against the
       resynthesised RTL) and RTL check (against the RTL) as the proof.
     - sign-off's equiv and rtl checks of the ECO configuration
   * - R2-10
     - The clear was timed "in the cycle a write clears a counter", which
       no section related to the transfer's cycle t.
     - medium
     - Section 10.6 gives the end of cycle t+1.
     - the bench's clear cases
   * - R2-11
     - Neither document said whether the compact derivative takes release
       2.2.
     - low
     - Section 10.7 of the Interface Specification says it stays at
       release 2.0.
     - none, a documentation fix
   * - R2-12
     - The spare groups' places were not in the plan, so the distances
       could not be checked.
     - low
     - The plan gives the used groups' coordinates and points to the
       spare list.
     - the hand-off spare list
   * - R2-13
     - "Each bit clears when its channel's quiet window ends" read as if it
       covered bits 1 and 9.
     - low
     - Section 10.2 says bits 0 and 8.
     - none, a documentation fix
   * - R2-14
     - The reset list of section 9 did not name ``UE_SEEN``.
     - low
     - Added.
     - the bench's reset case
   * - R2-15
     - "The event is lost" did not say for which register.
     - low
     - Section 8 says for the cleared register only.
     - the bench's clear-beside-event case, which checks the counter
   * - R2-16
     - Section 7.1 places the register block near the west edge's middle,
       section 7.4 "in the middle of the die".
     - low
     - Section 7.4 gives the coordinates and says between the channels'
       halves.
     - none, a documentation fix
   * - R2-17
     - The text gave channel 1 two groups, the table three.
     - low
     - The text names group r2_c5 for channel 1's read term.
     - none, a documentation fix
   * - R2-18
     - The 150-net goal had no stated basis.
     - low
     - The plan gives the 41-net estimate and the goal as the allowance.
     - sign-off's goal ``nets_rerouted``

The review also found no fault with the ID value, the behaviour of
releases 2.0 and 2.1, the reset value of ``STATUS``, the set and clear
rules of the bits, the next-state logic and its shared clear, the use of
the flops' QN, the read terms and their read-load qualification, the
corner cases of a write or a read of ``STATUS`` beside an event, the use
of one cell of each kind in a group, the net count and the layer bound.
