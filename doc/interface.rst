=======================
Interface Specification
=======================

-----------
Heinola-WDP
-----------


1 Design
========

Heinola-WDP (top module ``wdp``) is the write and read data path between the
scheduler of an LPDDR5X memory controller and the DFI data-path macros of
the PHY. It serves two x16 channels, which are identical and independent, and
runs on one clock ``clk`` of up to 1.2 GHz (833 ps) for the LPDDR5X-9600
grade, or of 1.067 GHz (937 ps) for LPDDR5X-8533, cycle for cycle alike.
The ports are sampled and driven at the rising edge of ``clk``.

In each channel, a write burst arrives from the scheduler with a (72,64)
SEC-DED code on each 64-bit word and a 32-bit byte mask. It is checked,
corrected and stored in the write queue slot that the scheduler names. A
masked burst is completed by a merge with the old burst, which the scheduler
reads from DRAM. On a write issue the slot is read, checked again, encoded
with a (136,128) link code for each byte lane and sent to the PHY macro in two
DFI cycles. Read bursts from the macro are link-checked, corrected, encoded in
the fabric code again and returned to the scheduler, or parked in the merge
buffer when they carry the old data of a merge.

In this document C stands for the channel number (0 or 1). Cycle 0 is the
cycle in which an event is at the named pin, and a value registered at the
end of cycle k is visible in cycle k+1.

The sizes below are fixed, except ``MERGE_ENTRIES``, which is a parameter of
``wdp``.

=============================  =======  ==========================================
Item                           Value    Notes
=============================  =======  ==========================================
Write queue slots              128      per channel, addressed by the slot number
Read-command FIFO              32       notices per channel
``MERGE_ENTRIES``              48       merge tracker entries per channel, as
                                        delivered (16 to 48)
Quiet window                   128      cycles after reset
Longest read (scheduler rule)  120      cycles from notice to last data cycle
=============================  =======  ==========================================


2 Ports
=======

2.1 Timing references
---------------------

North ports (``chC_*``) face the scheduler and have an input and output
delay of 375 ps. West ports (``clk``, ``rst_n``, ``reg_*``, ``scan_*``) have
470 ps. South ports (``phyC_*``) are wired straight to the PHY-side pins of
the channel's macro, with no block logic between, so their timing is that of
the macro. The ports are declared in the order ``clk``, ``rst_n``, ``ch0_*``,
``ch1_*``, ``phy0_*``, ``phy1_*``, ``reg_*``, ``scan_*``, each group in the
order of the tables below. All ports are scalars or packed vectors.

2.2 Clock, reset, register port and scan
----------------------------------------

These ports are on the west edge and are shared by both channels.

================  ===  ====  =======  ================================================
Port              Dir  Bits  Timing   Function
================  ===  ====  =======  ================================================
``clk``           in   1     clock    the only clock
``rst_n``         in   1     470 ps   synchronous reset, active low (section 9)
``reg_req``       in   1     470 ps   starts a register transfer
``reg_write``     in   1     470 ps   1 for a write, 0 for a read
``reg_addr``      in   8     470 ps   register address (section 10)
``reg_wdata``     in   32    470 ps   write data
``reg_ack``       out  1     470 ps   one-cycle acknowledge
``reg_rdata``     out  32    470 ps   read data
``scan_en``       in   1     470 ps   scan shift enable, test enable of every clock gate
``scan_in``       in   16    470 ps   scan chain inputs
``scan_out``      out  16    470 ps   scan chain outputs
================  ===  ====  =======  ================================================

In the RTL ``scan_en`` drives only the test enables of the clock gates,
``scan_in`` is not read and ``scan_out`` is tied to 0. The chains are
inserted in the layout.

2.3 Channel ports
-----------------

Each channel has the north ports below.

=====================  ===  ====  =======  ==============================================
Port                   Dir  Bits  Timing   Function
=====================  ===  ====  =======  ==============================================
``chC_wr_valid``       in   1     375 ps   write burst offered
``chC_wr_ready``       out  1     375 ps   write burst can be taken
``chC_wr_slot``        in   7     375 ps   queue slot
``chC_wr_data``        in   256   375 ps   burst data D[255:0]
``chC_wr_ecc``         in   32    375 ps   check bits of word w in [8w+7:8w]
``chC_wr_mask``        in   32    375 ps   byte enables, bit n for burst byte n, 1 writes
``chC_issue_valid``    in   1     375 ps   write issue offered
``chC_issue_ready``    out  1     375 ps   write issue can be taken
``chC_issue_slot``     in   7     375 ps   slot to send to DRAM
``chC_rdcmd_valid``    in   1     375 ps   read notice offered
``chC_rdcmd_ready``    out  1     375 ps   read notice can be taken
``chC_rdcmd_merge``    in   1     375 ps   1 when the read fetches the old burst of a merge
``chC_rdcmd_slot``     in   7     375 ps   slot of the merge (logged only for other reads)
``chC_rd_valid``       out  1     375 ps   read burst returned, one cycle
``chC_rd_data``        out  256   375 ps   read data
``chC_rd_ecc``         out  32    375 ps   fabric check bits of word w in [8w+7:8w]
``chC_rd_err``         out  4     375 ps   lane error flags (section 6.3)
``chC_merge_valid``    out  1     375 ps   merge finished, one cycle
``chC_merge_slot``     out  7     375 ps   slot of the finished merge
``chC_merge_err``      out  1     375 ps   old burst was uncorrectable, nothing written
=====================  ===  ====  =======  ==============================================

Each channel has the south ports below, which belong to the PHY macro.

=====================  ===  ====  ======================================
Port                   Dir  Bits  Macro pin
=====================  ===  ====  ======================================
``phyC_tx_data``       out  144   ``phy_tx_data``
``phyC_tx_en``         out  1     ``phy_tx_en``
``phyC_rx_data``       in   144   ``phy_rx_data``
``phyC_rx_valid``      in   1     ``phy_rx_valid``
=====================  ===  ====  ======================================

2.4 Macro DFI pins
------------------

The block drives and reads the DFI pins of the macro ``phy_dfi_dp`` listed
below. They are internal, but the latencies of this document are counted at
them.

======================  ===  ====  ================================================
Macro pin               Dir  Bits  Function
======================  ===  ====  ================================================
``clk``                 in   1     macro clock, from ``clk``
``dfi_wrdata``          in   128   write data of one DFI cycle
``dfi_wrdata_dmi``      in   16    write DMI bits of one DFI cycle
``dfi_wrdata_en``       in   1     write data valid
``dfi_rddata``          out  128   read data of one DFI cycle
``dfi_rddata_dmi``      out  16    read DMI bits of one DFI cycle
``dfi_rddata_valid``    out  1     read data valid, 220 ps after the macro clock pin
======================  ===  ====  ================================================

The simulation model of the macro has one register stage in each direction.
It drives ``phy_tx_data`` with {``dfi_wrdata_dmi``, ``dfi_wrdata``} and
``phy_tx_en`` with ``dfi_wrdata_en`` one cycle after the DFI pins, and
presents ``phy_rx_data`` and ``phy_rx_valid`` at the DFI read pins one cycle
after they arrive, with the DMI bits in [143:128].


3 Transfers
===========

3.1 Handshakes
--------------

A write, an issue or a read notice transfers in a cycle in which its
``valid`` and ``ready`` are both high. The payload is sampled in that cycle.
A ``valid`` without ``ready`` transfers nothing, and the scheduler may hold or
withdraw it. Each ``ready`` is a register output and depends on no input in
the same cycle. The table below states when each ``ready`` is low.

=====================  ====================================================================
Ready                  Low in
=====================  ====================================================================
``chC_wr_ready``       every reset cycle (section 9), and the cycle five cycles
                       before each ``chC_merge_valid`` pulse, which keeps ingress
                       writes out of the merge write-back cycle (section 8)
``chC_issue_ready``    every reset cycle only
``chC_rdcmd_ready``    every reset cycle, the 128 cycles of the quiet window, and
                       while the read-command FIFO holds 32 notices
=====================  ====================================================================

``chC_rdcmd_ready`` is low in the cycle after the 32nd notice in the FIFO is
accepted. A notice leaves the FIFO in the cycle after the first half of its
data is taken from the macro, and ``chC_rdcmd_ready`` is high again three
cycles after that first half was at ``phyC_rx_valid``. Up to 33 notices can
therefore be outstanding: 32 in the FIFO and one whose first half has
arrived. ``chC_rdcmd_ready`` does not depend on the merge tracker (rule 2 of
section 7.2).

The north outputs ``chC_rd_valid`` and ``chC_merge_valid`` are one-cycle
pulses with no handshake. The data, check bits, flags and slot that go with
them are valid only in the pulse cycle and must be sampled then. Their value
in other cycles is not specified. The flags and slots are known after a
reset, but the data and check bits can be unknown until the first pulse.

3.2 Latency
-----------

Without contention the latencies are fixed. The table below gives them, with
the specification's limits where it sets one.

=================================================================  ======  =====
Path                                                               Cycles  Limit
=================================================================  ======  =====
issue accepted to first DFI write cycle at the macro pins          5       5
issue accepted to ``phyC_tx_en`` high (macro model)                6
first DFI read cycle at the macro pins to ``chC_rd_valid``         5       6
second half at ``phyC_rx_valid`` to ``chC_rd_valid``               5
write accepted to the earliest legal issue of its slot             4
merge grant to ``chC_merge_valid``                                 6
second half of a merge read at ``phyC_rx_valid`` to its pulse      11 min
=================================================================  ======  =====

The write latency is counted as the first cycle with ``phyC_tx_en`` high,
less one, less the issue cycle. The read latency is the ``chC_rd_valid``
cycle less the first ``phyC_rx_valid`` cycle, less one.

3.3 Throughput
--------------

Each channel accepts one write burst in every cycle except the reserved
cycle of each merge, and drains one burst every two cycles. A masked write
costs one extra queue pass and one ingress cycle.


4 Burst layout
==============

A burst is 256 data bits D[255:0]. Fabric word w (0 to 3) is
D[64w+63:64w] and burst byte n (0 to 31) is D[8n+7:8n], which mask bit n
enables. On the DFI a burst takes two cycles, k = 0 and 1, and DFI cycle k
carries D[128k+127:128k]. Within a DFI cycle, beat b (0 to 7) is bits
[16b+15:16b] and DQ d (0 to 15) of beat b is bit 16b+d. The burst beat is
t = 8k+b, from 0 to 15.

Byte lane L (0 or 1) is DQ 8L to 8L+7, so lane 0 carries the even burst
bytes and lane 1 the odd ones. The link code of lane L covers the 128-bit
vector V\ :sub:`L`, whose byte t is burst byte 2t+L. Bit m of V\ :sub:`L`
(beat t = m/8, DQ q = m%8 within the lane) is burst bit
128(t/8) + 16(t%8) + 8L + q.

The table below gives the placement of the beats.

====  =========  ====  ===========  ===========  ============  =====
Beat  DFI cycle  Beat  Lane 0 bits  Lane 1 bits  V\ :sub:`L`   Word
t     k          b     (DQ 0-7)     (DQ 8-15)    bits
====  =========  ====  ===========  ===========  ============  =====
0     0          0     D[7:0]       D[15:8]      [7:0]         0
1     0          1     D[23:16]     D[31:24]     [15:8]        0
2     0          2     D[39:32]     D[47:40]     [23:16]       0
3     0          3     D[55:48]     D[63:56]     [31:24]       0
4     0          4     D[71:64]     D[79:72]     [39:32]       1
5     0          5     D[87:80]     D[95:88]     [47:40]       1
6     0          6     D[103:96]    D[111:104]   [55:48]       1
7     0          7     D[119:112]   D[127:120]   [63:56]       1
8     1          0     D[135:128]   D[143:136]   [71:64]       2
9     1          1     D[151:144]   D[159:152]   [79:72]       2
10    1          2     D[167:160]   D[175:168]   [87:80]       2
11    1          3     D[183:176]   D[191:184]   [95:88]       2
12    1          4     D[199:192]   D[207:200]   [103:96]      3
13    1          5     D[215:208]   D[223:216]   [111:104]     3
14    1          6     D[231:224]   D[239:232]   [119:112]     3
15    1          7     D[247:240]   D[255:248]   [127:120]     3
====  =========  ====  ===========  ===========  ============  =====

The eight link check bits P\ :sub:`L`\ [7:0] of lane L ride on the DMI bits
of the first DFI cycle. DMI bit 2b+L carries beat b of lane L, so in DFI
cycle 0 ``dfi_wrdata_dmi``\ [2b+L] = P\ :sub:`L`\ [b] for b = 0 to 7. All
DMI bits of DFI cycle 1 are 0. Read data uses the same placement, and the
DMI bits of the second read cycle are ignored.


5 Codes
=======

Each column of a parity-check matrix is an 8-bit value, and bit r of a
column is row r of the matrix. An index "the i-th smallest" counts from 0.

5.1 Fabric code, (72,64) SEC-DED
--------------------------------

The fabric code is a Hsiao code on each 64-bit word. Data bit j has column
h(j). For j below 56, h(j) is the j-th smallest 8-bit value with three bits
set (7, 11, 13, 14, 19, and so on). For j from 56 to 63, h(j) is the
(j-56)-th smallest value with five bits set (31, 47, 55, 59, 61, 62, 79,
87). Check bit r has column 1 << r.

Check bit r is the XOR of the data bits j whose column h(j) has bit r set.
A word is decoded from its syndrome s, the received check bits XOR the check
bits encoded from the received data.

* s = 0: no error.
* s = h(j): data bit j is in error and is corrected.
* s = 1 << r: check bit r is in error and is corrected. The data is unchanged.
* Any other s (even weight, or odd weight matching no column): the word is
  uncorrectable and is passed on as received.

All columns have odd weight, so a two-bit error always gives an even non-zero
syndrome and is flagged uncorrectable.

5.2 Link code, (136,128) SEC
----------------------------

The link code covers the 128-bit vector V\ :sub:`L` of each byte lane. Data
bit m has column g(m), the m-th smallest 8-bit value with two or more bits
set (3, 5, 6, 7, 9, 10, and so on up to 136). Check bit r has column 1 << r.
Check bit P[r] is the XOR of the bits V[m] whose column g(m) has bit r set.

The decode rule is that of section 5.1 with g(m) in place of h(j). An
uncorrectable lane is passed on as received. The code corrects single
errors only. A two-bit error in a lane always gives a non-zero syndrome, but
when that syndrome equals another column the lane is miscorrected and
flagged as corrected.

5.3 Matrix tables and known answers
-----------------------------------

The tables in this section are generated from the rules above by
``doc/gen_code_tables.py``, which also checks that the columns are distinct
and non-zero and that the fabric columns have odd weight. Its ``--check``
option fails when the included file is out of date.

.. include:: code_tables.inc

5.4 Poison
----------

A poisoned word carries its check bits XOR 8'h03 (check bits 0 and 1
inverted). Syndrome 8'h03 has even weight, so any decoder of the fabric code
flags the word uncorrectable. The block poisons a word in two places: a
merged word that takes at least one byte of an uncorrectable new word
(section 6.4), and all words of a read burst with an uncorrectable lane
(section 6.3).

5.5 Confirmation of the matrices
--------------------------------

Both matrices are the project's own choice. The scheduler's specification
of the fabric code and the LPDDR5X device datasheet's link ECC matrix are
not available to the project. Both matrices, and the bit mapping of section
4, must be confirmed against those documents before tape-out. This is an
open item (section 11).


6 Data path behaviour
=====================

Ingress, drain and read return each have a correction enable in ``CTRL``
(section 10.3). With an enable cleared, errors are still detected, flagged
and counted, but the data is passed on as received. The enables are meant
for test, because a detected single error then travels on.

6.1 Write ingress
-----------------

A burst accepted in cycle 0 is checked word by word with the fabric code.
With ingress correction enabled, the stored 72-bit codeword of each word is
the received one with the located bit flipped, whether a data bit or a check
bit. An uncorrectable word is stored exactly as received, so the drain check
flags it again. The mask is stored as received. The queue SRAMs sample the
burst at the end of cycle 4, and an unmasked slot can be issued from cycle 4
on.

Each burst raises at most one event. ING_CE is raised when some word was
corrected (or, with correction disabled, had a correctable error) and none
was uncorrectable. ING_UE is raised when some word was uncorrectable.

6.2 Write drain
---------------

An issue accepted in cycle 0 reads the slot in cycle 1. The four words are
checked with the fabric code in cycle 3 and corrected when drain correction
is enabled. An uncorrectable word is sent as stored, and the error is only
counted (DRN_UE) and logged. DRN_CE is raised as for ingress. The link check
bits of both lanes are then computed over the data as sent.

The macro's DFI write pins carry D[127:0] with the link check bits on the
DMI in cycle 5, and D[255:128] with all DMI bits 0 in cycle 6.
``dfi_wrdata_en`` is high in those two cycles and low otherwise, and the
data pins hold their last value while it is low. The data registers have no
reset, so from reset to the first issue the data pins (and
``phyC_tx_data``) hold no specified value, and in a four-state simulation
they are unknown while ``dfi_wrdata_en`` is low. The stored mask is not
sent. Only an issue loads the DFI write registers, and a merge never reaches
the DFI.

6.3 Read return
---------------

The macro presents read data in two DFI cycles. After reset, or after the
previous burst, the first valid cycle at ``dfi_rddata_valid`` is taken as a
first half and the next valid cycle as its second half. The halves normally
come in consecutive cycles, but the block takes the next valid cycle
whatever the gap. The oldest notice leaves the read-command FIFO in the
cycle after the first half is taken, and decides where the burst goes.

Each lane is checked and, when read correction is enabled, corrected with
the link code. The fabric check bits of the returned data are then formed
so that ``chC_rd_ecc``\ [8w+7:8w] is the fabric encoding of word w of
``chC_rd_data``, XOR 8'h03 on all four words when either lane is uncorrectable.
An uncorrectable lane is returned as received. The flags are set as in the
table below.

=================  ===========================================================
Bit                Meaning
=================  ===========================================================
``chC_rd_err[0]``  lane 0 had a single error (corrected when enabled)
``chC_rd_err[1]``  lane 0 uncorrectable
``chC_rd_err[2]``  lane 1 had a single error (corrected when enabled)
``chC_rd_err[3]``  lane 1 uncorrectable
=================  ===========================================================

For an ordinary read, ``chC_rd_valid`` pulses four cycles after the second
half is at the DFI read pins, which is five cycles after the first half
there when the halves are consecutive. For a merge read the burst is written
into the merge buffer at the notice's tracker entry instead, with an
"old burst uncorrectable" flag set when either lane is uncorrectable, and
nothing appears on the north ports. A merge notice that found no free entry
(MERGE_FULL) has its data dropped.

RD_CE is raised when some lane had a single error and none was
uncorrectable, and RD_UE when some lane was uncorrectable. Both are raised
for ordinary reads, merge reads and dropped merge reads alike.

Stray data is handled as follows. A valid cycle that would be a first half
while the read-command FIFO is empty, or any valid cycle during the quiet
window, is dropped and counted as STRAY, once for each dropped cycle, and
the next valid cycle is again taken as a first half. Valid cycles while the
block is in reset are ignored and not counted.

6.4 Merge
---------

A merge notice (``chC_rdcmd_merge`` = 1) takes the lowest-numbered free
tracker entry. When its old burst has been written into the merge buffer, the
entry waits for a grant. At most one merge is granted in a cycle, and the
lowest-numbered waiting entry goes first. No merge is granted in the cycle
after an accepted issue, because the issue has the queue read port then. An
entry's buffer data must have been written in an earlier cycle than its
grant. Merges therefore finish in grant order, which is not the order of the
notices.

The merge granted in cycle m runs as the table below shows.

======  ===============================================================
Cycle   Step
======  ===============================================================
m       grant, queue read of the slot, merge-buffer read of the entry
m+1     read registers, ``chC_wr_ready`` low
m+2     fabric check and correction of the four new words
m+3     byte select and fabric encode of the four merged words
m+4     write-back register
m+5     queue write of the five words, sampled at the end of the cycle,
        and the tracker entry freed
m+6     ``chC_merge_valid`` with ``chC_merge_slot`` and ``chC_merge_err``
======  ===============================================================

The new words come from the slot and are always corrected by the merge's
own decoders, whatever the enables. Byte n of the merged burst is the new
byte where mask bit n is 1 and the old byte where it is 0. Each merged word
gets fresh fabric check bits, XOR 8'h03 (poison) when its new word was
uncorrectable and at least one of its eight mask bits is 1. A word made of
old bytes alone carries none of the new word's error and is not poisoned.
The slot is written with the merged words and
{check bits, 32'hFFFF_FFFF} as word 4, so that it holds a full burst.

When the old burst was uncorrectable, nothing is written, the pulse carries
``chC_merge_err`` = 1 and the slot becomes FAILED. MRG_UE is raised for such
a merge and MRG_POISON for a merge that poisoned a word.


7 Slot states and protocol rules
================================

7.1 Slot states
---------------

The block keeps a state for each queue slot, which is FREE after reset. The
table below lists the states.

=========  ===================================================
State      Meaning
=========  ===================================================
FREE       not written since reset or since its last issue
FULL       written with a mask of all ones
MASKED     written with a mask that is not all ones
MERGING    merge notice accepted, merge not finished
READY      merge written back
FAILED     merge found the old burst uncorrectable
=========  ===================================================

For the checks, each event is placed in a cycle. A write, an issue or a
merge notice is placed in the cycle it is accepted. A merge completion is
placed two cycles before its ``chC_merge_valid`` pulse (cycle m+4). Every event
is checked against the state left by the events of earlier cycles. The
events of one cycle then take effect in the order merge completion, issue,
write, merge notice, so that the last of them sets the new state. The table
below gives each event's legal states and effect.

A merge is in flight from its notice until its ``chC_merge_valid`` pulse
(cycle m+6). An event in cycle m+5, the cycle before the pulse, on the slot
of the completing merge is therefore checked as if the slot were MERGING,
although the completion of cycle m+4 has already set READY or FAILED. A
write there is WRITE_BUSY, a merge notice MERGE_STATE and an issue
ISSUE_STATE, whether the merge passes or fails. The event then takes effect
as in any other cycle, so the state and the data are those that the
completion and the event give together. The table below states them. In
rules 3 and 4 the pulse cycle counts as after the pulse: from it on, the
slot is checked as READY or FAILED.

==============  =============  ======================================================
Event in m+5    Merge          State and data
==============  =============  ======================================================
write           passes         The write-back lands in m+5 and the written burst
                               four cycles later, so the slot holds the written
                               burst. The state is FULL or MASKED.
write           fails          Nothing is written back. The slot holds the written
                               burst and the state is FULL or MASKED.
merge notice    either         The new merge runs as usual on the slot's content
                               (the merged burst, or the stored burst after a
                               failure). The state is MERGING.
issue           passes         The read follows the write-back, so the merged
                               burst is sent. The state is FREE.
issue           fails          The stored burst is sent without its merge. The
                               state is FREE.
==============  =============  ======================================================

Note that release 1.1 checks an event of cycle m+5 against the merge's
outcome instead. There, a write or a merge notice for the slot of a failing
merge is not flagged, and an issue of the slot of a passing merge is not
flagged either. Its flags in every other case, and its states and data in
every case, are those of this release.

=================  ======================  ===============  ==================
Event              Legal when              New state        Otherwise
=================  ======================  ===============  ==================
write              FREE or FAILED          FULL or MASKED   WRITE_BUSY
issue              FULL or READY, and no   FREE             ISSUE_STATE
                   write to the slot
                   accepted 1 to 3 cycles
                   before
issue              previous accepted       (as above)       ISSUE_SPACING
                   issue 2 or more cycles
                   before
merge notice       MASKED or FAILED        MERGING          MERGE_STATE
merge notice       a tracker entry free    (as above)       MERGE_FULL
merge completion   always                  READY or FAILED
=================  ======================  ===============  ==================

A violation is counted and logged (section 10) and is never repaired. The
event is still carried out as the table below says.

=================  ====================================================================
Violation          What the block does
=================  ====================================================================
WRITE_BUSY         The write is stored and sets the state. A merge in flight still
                   completes and writes back over it. The slot's data is then not
                   specified.
ISSUE_STATE        The slot is read and sent as stored, and the state becomes FREE.
                   An issue 1 or 2 cycles after its write sends the slot's earlier
                   content. An issue exactly 3 cycles after its write reads the slot
                   in the cycle the write lands and sends the burst being written
                   (section 8). An issue of a MASKED or MERGING slot sends the
                   stored burst without its merge, except an issue in m+4 of a
                   passing merge, whose read meets the write-back and sends the
                   merged burst (section 8).
ISSUE_SPACING      The issue is sent. Its first DFI cycle replaces the second DFI
                   cycle of the issue before it, whose second half is lost.
MERGE_STATE        The merge runs as usual and its completion sets READY or FAILED.
MERGE_FULL         The notice is queued without an entry, its data is dropped on
                   return, the state is left as it was and no ``chC_merge_valid``
                   follows. When MERGE_STATE also applies, both are counted.
=================  ====================================================================

Whether a merge notice accepted in the cycle before a ``chC_merge_valid``
pulse finds that merge's entry free is not specified. A notice accepted in
the pulse cycle or later does.

7.2 Scheduler obligations
-------------------------

The scheduler owns the slots and must keep the rules below. The block
checks what it can see, as the last column shows.

====  ===============================  ==================================================================
Rule  Block check                      Obligation
====  ===============================  ==================================================================
1     WRITE_BUSY, ISSUE_STATE,         A slot is written once, merged when its mask is not all ones,
      MERGE_STATE                      issued once and is then free. After ``chC_merge_err`` the
                                       scheduler may send another merge notice for the slot or write it
                                       again, and neither is a violation.
2     MERGE_FULL, and STRAY for data   Every DRAM read is announced on ``chC_rdcmd`` in command order
      with no notice. The order and    before its data, and data returns in that order. The first data
      the two bounds are not checked.  cycle reaches ``phyC_rx_valid`` no earlier than 4 cycles after the
                                       notice was accepted, and the last no later than 120 cycles after.
                                       At most ``MERGE_ENTRIES`` merge notices are outstanding, each from
                                       its acceptance to its ``chC_merge_valid`` pulse.
3     ISSUE_STATE                      A masked slot is issued only after its ``chC_merge_valid`` without
                                       ``chC_merge_err`` (the pulse cycle counts as after it). An
                                       unmasked slot is issued no earlier than 4 cycles after its write
                                       was accepted.
4     ISSUE_SPACING, WRITE_BUSY,       Issues on one channel are at least 2 cycles apart. A slot is not
      MERGE_STATE                      written while a merge for it is in flight. A merge notice comes in
                                       a later cycle than the slot's write.
5     none, the block sees no          A merge read goes to DRAM only after every older write to that
      addresses                        DRAM address has been issued, and no younger write to it is issued
                                       before the merged slot.
6     carried out by the block         When the old burst is uncorrectable nothing is written back, the
                                       pulse carries ``chC_merge_err`` and the slot is FAILED (rule 1).
7     carried out by the block         A new word that was uncorrectable at ingress keeps its error
                                       through a merge by its poisoned check bits.
====  ===============================  ==================================================================

Rule 5 protects masked writes. Two masked writes to one DRAM address can
otherwise lose bytes, because the old burst of the second merge would be
read before the first merged burst reached DRAM.


8 Shared resources and ordering
===============================

Requests meet on a slot, an SRAM port or a register in the cases below. The
table states the outcome of each, or that the order is free.

=======================  ===========================================================================
Case                     Outcome
=======================  ===========================================================================
One slot, one cycle      A write, an issue, a merge notice and a merge completion of one slot are
                         checked against the state before the cycle and take effect in the order
                         merge completion, issue, write, merge notice (section 7.1). An issue and a
                         write of one slot in one cycle send the old content and store the new.
Queue read port          The issue has priority, and a merge is granted only in a cycle in which
                         no issue uses the port. With issues at least 2 cycles apart an issue
                         holds a merge back by one cycle at most.
Queue write port         The merge write-back (cycle m+5) and an ingress write never meet, because
                         the ingress write of cycle m+5 would belong to a burst offered in cycle
                         m+1, when ``chC_wr_ready`` is low. The write-back would win.
Queue address read and   The read returns the burst being written, never the register files'
written in one cycle     undefined read-during-write data, so no unknown value reaches a port. In
                         legal traffic it never happens. An issue reads its slot 4 or more cycles
                         after the slot's write was accepted, so after it landed. A merge is
                         granted only on a free read port and after its old burst arrived, at least
                         10 cycles after a notice that itself came after the slot's write. A merged
                         slot is issued from its pulse on, after the write-back. The write-back
                         reservation keeps ingress writes out of cycle m+5. Only traffic flagged
                         WRITE_BUSY, ISSUE_STATE or MERGE_STATE can cause it (an issue exactly 3
                         cycles after its write, for example).
Merge-buffer entry       Never read and written in one cycle. An entry is granted only after its
                         buffer write was sampled, and is reused only after its write-back in cycle
                         m+5.
Full read-command FIFO   ``chC_rdcmd_ready`` is low and no notice is taken.
Full merge tracker       MERGE_FULL (section 7.1).
Merge beside an issue    The issue keeps its latency. Only issues load the DFI write registers, so
                         a merge cannot disturb a drain.
Two merges waiting       The lower tracker entry is granted first.
Issues 1 cycle apart     ISSUE_SPACING (section 7.1).
Clear beside an event    A register write that clears a counter, a log or a ``UE_SEEN`` bit in the
                         cycle in which an event reaches it wins, and the event is lost for the
                         cleared register only.
Access near an event     An event reaches the registers a fixed number of cycles after its cause,
                         at most 8, and the delay differs by event. The order of a register access
                         and an event caused less than 8 cycles before it is free, and so is the
                         order of events caused less than 8 cycles apart. An access is placed in
                         its start cycle t. An event is caused in the cycle in which its write,
                         issue or notice is accepted, in which its read's second half or its stray
                         valid cycle is at ``phyC_rx_valid``, or in which its merge's
                         ``chC_merge_valid`` pulses.
Request while pending    ``reg_req`` is ignored and gets no acknowledge.
First errors, one cycle  The lowest code is logged.
=======================  ===========================================================================


9 Reset
=======

There is one clock and one reset, and a reset always acts on the whole
block, both channels and the registers. ``rst_n`` is synchronous and active
low, and must be held low for at least 4 cycles while ``clk`` runs. It
reaches the logic through three register levels. When ``rst_n`` is low in
cycles a to b, the block behaves as the table below shows. Cycle R = b+4
is the first cycle after release.

================  ============================================================
Cycles            Behaviour
================  ============================================================
a to a+2          The block still works. Transfers taken in these cycles are
                  lost. A register transfer started in a is acknowledged in
                  a+2, and one started in a+1 or a+2 is not.
a+3 to b+3        Every ``ready`` and ``reg_ack`` is low, and the logic is in
                  reset. Narrow outputs take their reset values from a+4. A
                  pulse or a DFI write cycle at the macro pins can still
                  appear in a+3, and none appears from a+4.
R = b+4           ``chC_wr_ready`` and ``chC_issue_ready`` are high and a
                  transfer offered in this cycle is taken. A register request
                  is taken. The quiet window starts.
R to R+127        ``chC_rdcmd_ready`` is low and ``STATUS`` shows the quiet
                  window. Every DFI read valid cycle is dropped as STRAY.
R+128             ``chC_rdcmd_ready`` is high.
================  ============================================================

A reset sets all slot states to FREE, frees all tracker entries, empties
the read-command FIFO, clears the counters, first-error logs and ``UE_SEEN`` bits, sets
``CTRL`` to its reset value and clears all valid bits. ``chC_rd_valid``,
``chC_rd_err``, ``chC_merge_valid``, ``chC_merge_slot``,
``chC_merge_err``, ``reg_ack`` and ``reg_rdata`` are 0 from cycle a+4. The
SRAM contents are kept but no longer reachable through a legal transfer.
Writes, issues, notices and merges in flight are lost, and a write burst
whose first DFI cycle was sent may lose its second. A register transfer
pending at the reset gets no acknowledge. Before the first reset after
power-up the outputs are unknown, and after scan shift the block must be
reset before functional use.

Read data of notices accepted before a reset can still arrive after it. The
scheduler's rule 2 bounds its last data cycle to 120 cycles after the notice
was accepted. The last such notice was accepted no later than cycle a+2 and
the quiet window ends at R+127 = b+131, which is at least a+134 for a
4-cycle reset. All such data therefore arrives within the window, at least
11 cycles before its end, and is dropped. The first valid cycle after the
window is taken as a first half.


10 Registers
============

10.1 Register transfers
-----------------------

A transfer starts in a cycle t in which ``reg_req`` is high and no transfer
is pending. ``reg_write``, ``reg_addr`` and ``reg_wdata`` are sampled in
cycle t, and ``reg_ack`` is high for exactly one cycle, in cycle t+2. For a
read, ``reg_rdata`` carries the value from cycle t+2 until the next
acknowledge. After the acknowledge of a write, ``reg_rdata`` is not
specified. ``reg_req`` in cycles t+1 and t+2 is ignored, so a new transfer can start
in cycle t+3. A read started in cycle t returns the register's value in
cycle t+1, and a write acts at the end of cycle t+1.

Each address selects one 32-bit register. An unmapped address reads 0, and
writes to it or to a read-only register are ignored. Unused bits read 0. A
burst whose write or issue is accepted, or whose second read half is at
``phyC_rx_valid``, less than 8 cycles before or after the start of a
``CTRL`` write may be handled with either setting.

10.2 Register map
-----------------

The table below lists the registers. Channel C's counters start at
0x10 + 16C, at 0x10 for channel 0 and 0x20 for channel 1.

==============  ==============  ======  ===========  ===============================================
Address         Name            Access  Reset        Content
==============  ==============  ======  ===========  ===============================================
0x00            ``ID``          RO      0x5744_0002  identification (0x5744_0001 before release 2.2 and in 2.4)
0x01            ``CTRL``        RW      0x0000_0707  correction enables (section 10.3)
0x02            ``PARAMS``      RO      0x0080_2030  [7:0] ``MERGE_ENTRIES``, [15:8] FIFO depth 32,
                                                     [31:16] quiet window 128
0x03            ``STATUS``      RO/W1C  0x0000_0101  [0] channel 0 quiet window active (RO),
                                                     [1] channel 0 ``UE_SEEN`` (W1C, section 10.6),
                                                     [8] channel 1 quiet window active (RO),
                                                     [9] channel 1 ``UE_SEEN`` (W1C, section 10.6)
0x10+16C+0      ``ING_CE``      R/WC    0            [15:0] counter
0x10+16C+1      ``ING_UE``      R/WC    0            [15:0] counter
0x10+16C+2      ``DRN_CE``      R/WC    0            [15:0] counter
0x10+16C+3      ``DRN_UE``      R/WC    0            [15:0] counter
0x10+16C+4      ``RD_CE``       R/WC    0            [15:0] counter
0x10+16C+5      ``RD_UE``       R/WC    0            [15:0] counter
0x10+16C+6      ``MRG_UE``      R/WC    0            [15:0] counter
0x10+16C+7      ``MRG_POISON``  R/WC    0            [15:0] counter
0x10+16C+8      ``PROTO``       R/WC    0            [15:0] counter
0x10+16C+9      ``STRAY``       R/WC    0            [15:0] counter
0x10+16C+10     ``FIRST_ERR``   R/WC    0            [31] valid, [19:16] code, [6:0] slot
==============  ==============  ======  ===========  ===============================================

R/WC means that the register is read as usual and that any write clears it
to 0, whatever the data. In ``STATUS`` a W1C bit (1 or 9) clears on a write
to address 0x03 whose data has that bit set, and is left as it is where the
data bit is 0. The RO bits 0 and 8 do not change. The ``PARAMS`` value shown is that of the
delivered block, with ``MERGE_ENTRIES`` = 48. ``STATUS`` reads 0x0000_0101 in the first cycles
after a reset, and bits 0 and 8 clear when their channel's quiet window
ends.

10.3 Control
------------

``CTRL`` holds three correction enables for each channel, bits [2:0] for
channel 0 and bits [10:8] for channel 1. They reset to 1.

=========  =====================  ==========================
Bit        Enable                 Path
=========  =====================  ==========================
0 and 8    ingress correction     write ingress (section 6.1)
1 and 9    drain correction       write drain (section 6.2)
2 and 10   read correction        read return (section 6.3)
=========  =====================  ==========================

10.4 Counters
-------------

The counters are 16 bits wide and stop at 0xFFFF. Each counts the events
below, from the sections given.

==============  ==========================================================
Counter         Counts
==============  ==========================================================
``ING_CE``      accepted bursts with ING_CE (6.1)
``ING_UE``      accepted bursts with ING_UE (6.1)
``DRN_CE``      issued bursts with DRN_CE (6.2)
``DRN_UE``      issued bursts with DRN_UE (6.2)
``RD_CE``       read bursts with RD_CE (6.3)
``RD_UE``       read bursts with RD_UE (6.3)
``MRG_UE``      merges whose old burst was uncorrectable (6.4)
``MRG_POISON``  merges that poisoned a word (6.4)
``PROTO``       protocol violations (7.1), adding all violations of a cycle
``STRAY``       dropped DFI read valid cycles (6.3)
==============  ==========================================================

10.5 First-error log
--------------------

``FIRST_ERR`` of each channel captures the first event of that channel
after reset or after a write to it. It records the event's code and the
slot of its burst, and sets bit 31. The codes are listed below. When several
events reach the log in one cycle, the lowest code is logged.

====  ================  ==================================================
Code  Event             Slot recorded
====  ================  ==================================================
1     ING_UE            ``chC_wr_slot`` of the burst
2     ING_CE            ``chC_wr_slot`` of the burst
3     DRN_UE            ``chC_issue_slot`` of the issue
4     DRN_CE            ``chC_issue_slot`` of the issue
5     RD_UE             ``chC_rdcmd_slot`` of the read's notice
6     RD_CE             ``chC_rdcmd_slot`` of the read's notice
7     MRG_UE            slot of the merge
8     MRG_POISON        slot of the merge
9     WRITE_BUSY        slot of the write
10    ISSUE_STATE       slot of the issue
11    ISSUE_SPACING     slot of the later issue
12    MERGE_STATE       slot of the notice
13    MERGE_FULL        slot of the notice
14    STRAY             0
====  ================  ==================================================

10.6 Uncorrectable-error summary
--------------------------------

``STATUS`` bit 1 (channel 0) and bit 9 (channel 1), ``UE_SEEN``, show that
the channel has had an uncorrectable error since the bit was last cleared.

=================  ===================================================================
Item               Behaviour
=================  ===================================================================
Reset              0, so ``STATUS`` still resets to 0x0000_0101 (section 9)
Set                by every event of the channel that reaches ``ING_UE``, ``DRN_UE``,
                   ``RD_UE`` or ``MRG_UE``, in the cycle in which the event reaches its
                   counter, also when that counter has stopped at 0xFFFF; the bit then
                   reads 1 from the next cycle
Clear              by a register write to address 0x03 whose ``reg_wdata`` has the bit
                   set (bit 1 for channel 0, bit 9 for channel 1), in the cycle in
                   which a write clears a counter (a write that starts in cycle t
                   clears at the end of cycle t+1); a bit written as 0 is left as it is
Clear beside set   the clear wins and the event is lost for the bit, as for the counters
                   (section 8, Clear beside an event)
Other bits         bits 0 and 8 stay read-only; a write to ``STATUS`` changes nothing else
=================  ===================================================================

A software handler reads ``STATUS`` and at once writes back the value it
read, which clears the bits that were read as 1. For each channel whose
``UE_SEEN`` bit was set, it then reads that channel's ``ING_UE``,
``DRN_UE``, ``RD_UE`` and ``MRG_UE`` counters and its ``FIRST_ERR`` log,
and writes each to clear it. An event after the read's sample sets a bit
that was read as 0, and the write leaves that bit set. An event of a
channel whose bit was read as 1 is counted before the handler reads that
channel's counters. So every uncorrectable event shows either in the read
of ``STATUS`` or in the bit after the write. An event between the read of
a counter and its clearing write is lost from that counter's count, and a
handler that needs every event reads the counters without clearing them
and takes the differences.

10.7 Release differences
------------------------

The releases differ in the registers below only. Ports, timing references,
latencies, throughput and every other register are the same in all of
them, the compact derivative's releases 2.1 and 2.4 included.

======================  =====================  =====================  =====================  =====================
Item                    2.0 and 2.1            2.2                    2.3                    2.4 (derivative)
======================  =====================  =====================  =====================  =====================
``ID``                  0x5744_0001            0x5744_0002            0x5744_0002            0x5744_0001
``STATUS`` bits 1, 9    read 0, writes         ``UE_SEEN``, cleared   ``UE_SEEN``, write 1   read 0, writes
                        ignored                by any write           to clear (10.6)        ignored
``MRG_POISON``          also counts a merge    also counts a merge    counts merges that     counts merges that
                        whose old burst was    whose old burst was    poisoned a word        poisoned a word
                        uncorrectable          uncorrectable          (10.4)                 (10.4)
======================  =====================  =====================  =====================  =====================

A handler that writes back the ``STATUS`` value it read serves releases
2.2 and 2.3 alike.


11 Open items
=============

The matrices of section 5 and the bit mapping of section 4 are the
project's own. They must be confirmed against the scheduler's specification
and the LPDDR5X device datasheet before tape-out, because neither document
is available to the project.
