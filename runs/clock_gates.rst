=================
Clock gate copies
=================

1 Runs
======

This record compares the layout of release 1.0 (commit 0511f82, the same
layout as the closure run of commit a8f4829) with the layout of commit
8f01b3d, built from a clean checkout by ``make signoff``. Both came from
one synthesized netlist of the same RTL. Trial layouts between them were
built in scratch checkouts at 8 threads unless stated, and were judged on
the layout tool's timer with the flow SDC, which reads about 10 ps below
sign-off. They were not signed off.

2 Cause
=======

The review of the closure layout read its worst path,
``u_channel0.u_transcode.read_data_q`` to ``event_ue_q``, as a late branch of
the transcode read-data clock gate. ``make path-clocks`` gave no late
branch (the gate's registers arrive on the register mean) but 59.7 ps
between the derated launch and capture clocks, which the closure record
put down to the derates on the tree below the second level (section 3 of
that record). Two further readings of the release layout found where that
tree comes from and what it costs.

* Each clock gate of the RTL drives its whole register bank, 128 to 548
  registers spread over a unit, and the tree builder builds two or three
  levels of its own below the gate. The tree stage reported the clock at
  the first gate 198 ps before it reached the last register (127 ps with
  the copies).
  Two neighbouring registers behind different gates, such as one bit of
  ``read_data_q`` and the same bit of ``corrected_q``, therefore part at the
  first or second level of the tree, and on both branches below that the
  5% derates and the early/late split of the cells' pin capacitance
  (the libraries' capacitance ranges, about 2 to 3 ps a stage) count.
* Their short paths then need hold buffers, and the hold repair puts them
  on the data pin, which the long SEC-DED decision paths share. On the
  release layout 40 of the 50 worst setup paths pass hold buffers, 3,333 ps
  in all; the worst path carries 73.9 ps of them
  (``hold9461``, ``hold10802`` at ``u_channel1.u_transcode.corrected_q[47]``).
  Register-to-register hold buffers had grown from 745 to 1,840 in the
  closure run with no cause found then; this is the cause.

The reading of the worst paths' clocks is the script's:

.. code-block:: text

    slack    launch    capture   hold   start / end (tap)
    38.8     381.7     350.1     73.9   u_channel1.u_transcode.read_data_q[62]$_DFF_P_/QN (gate u_channel1.u_transcode.u_read_gate.u_icg)
                                        u_channel1.u_transcode.corrected_q[47]$_DFF_P_/D (gate u_channel1.u_transcode.u_corrected_gate.u_icg)
    39.7     381.7     349.9     73.6   u_channel1.u_transcode.read_data_q[62]$_DFF_P_/QN (gate u_channel1.u_transcode.u_read_gate.u_icg)
                                        u_channel1.u_transcode.corrected_q[43]$_DFF_P_/D (gate u_channel1.u_transcode.u_corrected_gate.u_icg)
    40.3     382.8     361.9     0.0    u_channel1.u_transcode.read_data_q[195]$_DFF_P_/QN (gate u_channel1.u_transcode.u_read_gate.u_icg)
                                        u_channel1.u_transcode.event_ce_q$_SDFF_PP0_/D (leaf clkbuf_leaf_62_clk)
    46.6     381.7     350.9     59.5   u_channel1.u_transcode.read_data_q[62]$_DFF_P_/QN (gate u_channel1.u_transcode.u_read_gate.u_icg)
                                        u_channel1.u_transcode.corrected_q[5]$_DFF_P_/D (gate u_channel1.u_transcode.u_corrected_gate.u_icg)
    48.3     381.7     350.6     63.0   u_channel1.u_transcode.read_data_q[62]$_DFF_P_/QN (gate u_channel1.u_transcode.u_read_gate.u_icg)
                                        u_channel1.u_transcode.corrected_q[18]$_DFF_P_/D (gate u_channel1.u_transcode.u_corrected_gate.u_icg)
    49.4     380.3     201.8     0.0    u_channel0.u_read_tracker.granted_q[12]$_SDFF_PP0_/QN (leaf clkbuf_leaf_120_clk)
                                        u_channel0.u_queue.u_forward_gate.u_icg/ENA (leaf clkbuf_leaf_2_clk)
    51.2     370.1     366.2     0.0    u_channel0.u_merge.new_read_q[173]$_DFF_P_/QN (gate u_channel0.u_merge.u_read_gate.u_icg)
                                        u_channel0.u_merge.uncorrectable_fixed_q[2]$_DFF_P_/D (gate u_channel0.u_merge.u_fixed_gate.u_icg)
    51.2     381.3     361.9     0.0    u_channel1.u_transcode.read_data_q[68]$_DFF_P_/QN (gate u_channel1.u_transcode.u_read_gate.u_icg)
                                        u_channel1.u_transcode.event_ue_q$_SDFF_PP0_/D (leaf clkbuf_leaf_62_clk)
    52.3     381.7     349.9     61.1   u_channel1.u_transcode.read_data_q[62]$_DFF_P_/QN (gate u_channel1.u_transcode.u_read_gate.u_icg)
                                        u_channel1.u_transcode.corrected_q[28]$_DFF_P_/D (gate u_channel1.u_transcode.u_corrected_gate.u_icg)
    54.5     381.7     350.9     59.4   u_channel1.u_transcode.read_data_q[62]$_DFF_P_/QN (gate u_channel1.u_transcode.u_read_gate.u_icg)
                                        u_channel1.u_transcode.corrected_q[4]$_DFF_P_/D (gate u_channel1.u_transcode.u_corrected_gate.u_icg)
    ...
    path_clocks: 40 of 50 paths pass hold buffers, 3333.1 ps in all

3 Fix
=====

``flow/gate_clones.tcl``, sourced from the tree stage's first hook, copies
each clock gate with more than ``GATE_CLONE_FANOUT`` (24) registers, one
copy for each cluster of at most 24 registers found by halving the bank at
the median of its longer side, and places each copy at its cluster's
centre. The copies take the gate's enable, test enable and clock, and the
tree builder takes them as sinks beside their registers. Within each run
of a gate's registers along a scan chain, the registers between the run's
first and last are put in order copy by copy, so that shift paths seldom
leave a copy. The placed netlist that CI proves equal to the RTL is
unchanged; sign-off's equivalence check proves the copies as enables.

With the copies the worst paths carry no hold buffer, and the merge's
decision paths (``new_read_q`` to ``uncorrectable_fixed_q``) lead. Their
slack moved from +6 to +52 ps between trial layouts of one netlist, because
repair stopped at 0 ps on placement estimates and left them where
routing put them. ``SETUP_SLACK_MARGIN`` is now 30 ps, so the repair after
the tree works on them too.

4 Trials
========

The table gives each trial on the layout tool's timer at SS, with the
hold buffers of the final database by the classes of ``make cell-classes``.

========================================  =========  ==================  =============  ===========  =========
Layout                                    WNS (ps)   Ends under 100 ps   Hold reg-reg   Hold shift   Hold all
========================================  =========  ==================  =============  ===========  =========
Release 1.0, no copies                    +38.8      100                 1,840          170          4,346
Tree builder's own copy option            +38.8      --                  --             --           --
Copies after global placement             +45.6      66                  399            331          2,916
Copies by chain-order runs, tree stage    -3.8       182                 2,052          524          4,782
Copies by halving, tree stage             +52.1      30                  534            1,101        3,965
Same with 48 registers, 6 threads         +6.0       177                 686            1,157        4,068
Copies by halving, chains in order        +35.9      85                  398            306          3,530
Same, idle buffers removed (a4f999a)      +23.9      --                  --             --           --
Same, setup margin 30 ps (8f01b3d)        +51.1      19                  578            337          3,857
========================================  =========  ==================  =============  ===========  =========

The spread of the worst slack among the trials, from -3.8 to +52.1 ps with
one netlist, comes from the merge's decision paths, whose repair stopped at
0 ps on placement estimates. The register-to-register hold buffers follow
the clock structure and fall by about three quarters wherever the copies
are compact.

* The tree builder's own option for copying clock gates made no copy on
  this design, and the layout timed the same as release 1.0.
* Copies made after global placement, before the chains were stitched,
  gave good figures, but CI's equivalence proof of the placed netlist
  found no relation between the registers and ended undecided after 14
  minutes, also with the gates read as enables. The copies therefore come
  in the tree stage, after the netlist that CI proves.
* Copies over runs of 24 registers in chain order kept the chains as they
  were, but the runs are long and thin (rows of 5 um), and neither the
  register-to-register hold buffers nor setup gained.
* Copies by halving without putting the chains in order left 1,101 hold
  buffers on shift paths.

5 Paths after
=============

The same script on the layout of commit 8f01b3d gives the ten worst paths
below. None passes a hold buffer, the transcode's ``corrected_q`` paths
have left the list, and the review's path class (``read_data_q`` to
``event_ue_q``) stands at +86.0 ps (+51.2 ps before, on channel 1).

.. code-block:: text

    slack    launch    capture   hold   start / end (tap)
    51.1     370.2     336.5     0.0    u_channel0.u_merge.new_read_q[192]$_DFF_P_/QN (gate u_channel0.u_merge.u_read_gate.u_icg_clone_9)
                                        u_channel0.u_merge.uncorrectable_fixed_q[3]$_DFF_P_/D (gate u_channel0.u_merge.u_fixed_gate.u_icg_clone_16)
    51.4     365.4     341.1     0.0    u_channel1.u_merge.new_read_q[114]$_DFF_P_/QN (gate u_channel1.u_merge.u_read_gate.u_icg_clone_14)
                                        u_channel1.u_merge.uncorrectable_fixed_q[1]$_DFF_P_/D (gate u_channel1.u_merge.u_fixed_gate.u_icg_clone_22)
    62.6     369.6     352.9     0.0    u_channel0.u_merge.new_read_q[185]$_DFF_P_/QN (gate u_channel0.u_merge.u_read_gate.u_icg_clone_13)
                                        u_channel0.u_merge.uncorrectable_fixed_q[2]$_DFF_P_/D (gate u_channel0.u_merge.u_fixed_gate.u_icg_clone_21)
    62.9     357.6     338.0     0.0    u_channel0.u_merge.new_read_q[81]$_DFF_P_/QN (gate u_channel0.u_merge.u_read_gate.u_icg_clone_4)
                                        u_channel0.u_merge.uncorrectable_fixed_q[1]$_DFF_P_/D (gate u_channel0.u_merge.u_fixed_gate.u_icg_clone_6)
    68.6     361.8     341.2     0.0    u_channel1.u_merge.new_read_q[152]$_DFF_P_/QN (gate u_channel1.u_merge.u_read_gate.u_icg_clone_1)
                                        u_channel1.u_merge.uncorrectable_fixed_q[2]$_DFF_P_/D (gate u_channel1.u_merge.u_fixed_gate.u_icg_clone_2)
    72.4     360.7     337.1     0.0    u_channel0.u_merge.new_read_q[37]$_DFF_P_/QN (gate u_channel0.u_merge.u_read_gate.u_icg_clone_2)
                                        u_channel0.u_merge.uncorrectable_fixed_q[0]$_DFF_P_/D (gate u_channel0.u_merge.u_fixed_gate.u_icg)
    82.8     367.7     341.2     0.0    u_channel1.u_merge.new_read_q[197]$_DFF_P_/QN (gate u_channel1.u_merge.u_read_gate.u_icg_clone_4)
                                        u_channel1.u_merge.uncorrectable_fixed_q[3]$_DFF_P_/D (gate u_channel1.u_merge.u_fixed_gate.u_icg_clone_5)
    84.6     354.5     271.4     0.0    u_channel1.u_read_tracker.landed_q[10]$_SDFF_PP0_/QN (leaf clkbuf_leaf_399_clk)
                                        u_channel1.u_queue.u_forward_gate.u_icg_clone_10/ENA (leaf clkbuf_leaf_168_clk)
    84.9     357.7     345.7     0.0    u_channel0.u_transcode.read_ecc_q[1]$_DFF_P_/QN (gate u_channel0.u_transcode.u_read_gate.u_icg_clone_1)
                                        u_channel0.u_transcode.event_ce_q$_SDFF_PP0_/D (leaf clkbuf_leaf_269_clk)
    86.0     367.2     330.3     0.0    u_channel1.u_transcode.read_data_q[229]$_DFF_P_/QN (gate u_channel1.u_transcode.u_read_gate.u_icg_clone_5)
                                        u_channel1.u_transcode.event_ue_q$_SDFF_PP0_/D (leaf clkbuf_leaf_391_clk)
    ...
    path_clocks: 6 of 50 paths pass hold buffers, 444.1 ps in all

6 Sign-off before and after
===========================

Both layouts were signed off in full from a clean checkout with
``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS, 28 and 29 checks
passed (``rebuilt`` was added between them), and every own check passed.
The table gives the figures of ``runs/signoff.csv`` and of the sign-off
report, and the cell counts of ``make cell-classes``.

======================================  ======================  ======================
Figure                                  Before (a8f4829)        After (8f01b3d)
======================================  ======================  ======================
Worst setup slack, SS (ps)              +49.7                   +56.5
Worst hold slack, SS, TT, FF (ps)       +20.9, +13.9, +10.3     +27.3, +16.3, +9.8
Mean register clock arrival, SS (ps)    375.8                   345.3
Register skew, SS (ps)                  35.7                    36.7
Clock gates                             198                     736
Clock tree buffers and inverters        911                     1,509
Hold buffers, register to register      1,840                   578
Hold buffers, all                       4,346                   3,857
Setup repair cells                      2,889                   3,578
Cells with logic                        58,259                  59,342
Standard cell area (um2)                9,646.6                 9,829.2
Power at the workload, TT (mW)          215.1                   217.5
Clock power, TT (mW)                    4.4                     6.7
Static IR drop, worst rail              2.65%                   2.65%
Wire length (um)                        569,495                 580,230
======================================  ======================  ======================

Setup gained 6.8 ps and hold at SS 6.4 ps. The fast-corner hold, which the
ECO repairs to a 4 ps margin on the extracted layout, moved by -0.4 ps. The
copies and their trees cost 2.3 mW of clock power and 1.9% of cell area.
Hold buffers on input ports rose from 2,289 to 2,716 and on SRAM and PHY
pins from 47 to 203; no single cause was found for either.

7 Open
======

The decision paths of the merge and the transcode take their 256 launch
registers from all over the unit, so the farthest launch register still
parts from the capture register at the tree's first or second level, and
the derates on the rest are paid on every such path. With derates, the
worst path's launch clock stands 69.1 ps after its capture clock, of which
the common path returns 12.0 ps (68.1 and 14.1 ps on the worst path
before). The copies do not change that, and only a shorter tree would.

The hand-off Liberty models leave out the tree credit that an output
register shares with the reference register of the port budgets. With the
copies that credit reaches 12.0 to 52.8 ps at SS (14 to 21 ps before), so
the models read some outputs up to 53 ps more pessimistic than flat timing
(Integration Notes, section 9).
