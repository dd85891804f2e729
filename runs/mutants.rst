=======
Mutants
=======

1 Draws
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The default draw
(``make function``) caught all 50 on commit f1fdff1. A second draw,
``signoff run signoff/wdp.toml --only lock,design,bench,coverage,mutants
--seed 1221 -j 4``, caught 27 of 30 and 18 of 20 with the bench of commit
f1fdff1, so its bars passed with five survivors. Commit 1524144 adds bench
parts for them and changes nothing in ``rtl/``. Both draws were run on both
commits with 4 threads, on 21 December 2026 before and on 22 December 2026
after.

The table below gives the caught mutants of each draw. One mutant of the
30 was proved equivalent in every run, and the seed-1221 draw set aside and
redrew 12 that change only idle RAM pins, unused reads or scan mode.

=============  ========  ===========  ===============  ====================
Draw           Commit    All (30)     Control (20)     Survivors
=============  ========  ===========  ===============  ====================
default        f1fdff1   30           20               none
default        1524144   30           20               none
seed 1221      f1fdff1   27           18               19, 22, 29, 94, 109
seed 1221      1524144   29           20               22
=============  ========  ===========  ===============  ====================

The mutant items of the seed-1221 report read as below, before and after,
without the path of the mutant table.

.. code-block:: text

    all     | pass | 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control | pass | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

    all     | pass | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control | pass | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: survivor 22 (all): rtl/wdp_queue.sv:149: u_channel0.u_queue.reset stuck at 0 as the
          condition of 'if (reset) begin', in the logic of u_channel0.u_queue.event_merge_state

2 Survivors
===========

The five survivors of the seed-1221 draw are listed below with the bench
part that now catches each. The counter of mutant 109 is named from the
mutated netlist, since the report line gives only the source line.

======  =================================  =====================================  ====================================================
Mutant  Place                              Change                                 Caught after by
======  =================================  =====================================  ====================================================
19      ``secded_72_64_dec.sv:70``,        syndrome bit 5 held at 1 in the        codes, "merge, every syndrome in each new word"
        channel 0 merge, word 2            match of data bit 15 (column 0x2C)
22      ``wdp_queue.sv:149``,              reset of the MERGE_STATE event         not caught
        channel 0 queue                    register lost
29      ``wdp_read_tracker.sv:258``,       slot bit 0 of tracker entry 43         full, "every tracker entry keeps its own slot, odd
        channel 1 tracker                  held at 1                              and even"
94      ``wdp_queue.sv:209``,              write-back enabled for a failed        errors, "DR-3 failed merge writes nothing back, its
        channel 1 queue                    merge                                  slot issued as written"
109     ``wdp_regs.sv:183``,               counter wraps past 0xFFFF instead      regs, "ingress, drain, violation and stray counters
        channel 0 ``ING_UE``               of holding it                          saturate on both channels"
======  =================================  =====================================  ====================================================

Mutant 19 shows only at syndrome 0x0C, an uncorrectable double error, where
it flips data bit 15. The single-error sweeps give each decoder only the 72
syndromes that locate a bit. The codes run now XORs the check bits with
each of the 256 syndromes, in each lane of the read return and in each word
of the ingress, drain and merge decoders of both channels. Each merged
burst keeps one word clean and masks out a byte of it, so 344 bursts give
every word all 256 syndromes with all its bytes taken by the merge.

Mutant 29 was missed because every earlier fill put slot i, or 60 + i, in
entry i, so each entry held slots of its own parity only. The full run now
fills all 48 entries of each channel again with slot 71 + i, and the
merges must return and write back their own slots.

Mutant 94 was missed because every FAILED slot of channel 1 was either
left alone or written again, which hides a write-back. The errors run now
issues the FAILED slot on both channels, which is an ISSUE_STATE violation
that sends the slot as stored, and compares the burst with the one
written.

Mutant 109 was missed because only channel 1's STRAY counter was
saturated. The regs run now floods both channels twice for 65,540 cycles
with writes, issues and stray data in every cycle. One channel writes
uncorrectable bursts and issues slots with a single error, the other the
reverse, and the roles swap in the second flood. ING_CE, ING_UE, DRN_CE,
DRN_UE, PROTO and STRAY of both channels are read back as 0xFFFF.

Mutant 22 cannot be reached with a legal reset. The register is set in the
cycle after a merge notice reaches the queue and feeds the error counters,
whose reset comes from the same level of the reset tree. With the mutant a
notice taken in cycle a+2 sets it in cycle a+4, and the counters are still
in reset then for any ``rst_n`` pulse of 2 cycles or more. The reset run
now takes a MERGE_STATE notice in cycle a+2 on both channels and checks
that nothing is counted or logged after a 4-cycle reset, and it passes with
the mutant. A copy of that part with a 1-cycle pulse failed with the mutant
(channel 0 ``PROTO`` 1 and ``FIRST_ERR`` 0x800C_006E) and passed without it,
and a copy with a 2-cycle pulse passed in both cases. The Interface
Specification (section 9) requires a pulse of at least 4 cycles, so no run
applies a shorter one, and mutant 22 stays a survivor.

3 Checks seen to fail
=====================

The seed-1221 draw of commit 1524144 gave these first lines in the runs
that caught the four mutants:

.. code-block:: text

    19   MISMATCH cycle 8918: ch0 DFI write cycle: data da4631881e662c78a49380bc944d1dc735fb, expected faec31881e662c78a49380bc944d1dc735fb
    29   MISMATCH cycle 3798: ch1 merge_valid for slot 115 only 10 cycles after its old burst
    29   MISMATCH cycle 3800: ch1 merge_valid for slot 115 with no merge data sent
    94   MISMATCH cycle 3405: ch1 DFI write cycle: data ed672390c6b0a05e0ee3b0d493c575fd8acc, expected cd312390d8b07d950e1eb0d457c574fdcbdf
    109  MISMATCH cycle 134822: register 11 (ch0 ING_UE) reads 00000004, expected 0000ffff

No drawn mutant was caught first by the read, ingress or drain sweep, so
these were tried on faults made by hand. In a scratch copy of the two
decoder files, not committed, syndrome bit 5 was held at 1 in the match of
data bit 15 of every fabric decoder, and bit 7 at 0 in the match of data
bit 6 of every link decoder. The new read, ingress, drain and merge sweeps
then failed with 8, 12, 12 and 12 mismatches, and the four single-error
sweeps passed.

4 Cost
======

The table below gives the cycles of the changed runs and the times of the
checks that repeat them. The last row gives in parentheses how many starts
were run.

==============================================  ===================  ====================
Item                                            f1fdff1              1524144
==============================================  ===================  ====================
codes run                                       4,953 cycles         9,742 cycles
errors run                                      3,144 cycles         3,514 cycles
full run                                        3,174 cycles         4,010 cycles
reset run                                       1,573 cycles         1,694 cycles
regs run                                        69,125 cycles        200,929 cycles
bench simulation in the seed-1221 sign-off      2.5 s                4.8 s
``make function``, 4 threads, default draw      6 min 39 s           6 min 18 s
seed-1221 draw, 4 threads                       7 min 38 s           7 min 1 s
``make bench-4state``                           8.9 s                12.6 s
regs on the synthesized netlist, per start      2.9 and 4.0 s (2)    12.7 to 15.0 s (4)
==============================================  ===================  ====================

The bench budget is 40 s. The mutant step took 397 s before and 376 s after
in the default draw, so its time varies more between runs than the bench
adds. Every run passed in four states before and after, and line and
branch coverage stayed at 100% (443 lines, 130 branches).

5 Open items
============

* Mutant 22 survives, for the reason given in section 2.
* No run saturates RD_CE, RD_UE, MRG_UE or MRG_POISON. A read burst takes
  two cycles, so each would need more than 131,000 cycles of reads.
* The new fill gives every tracker entry slots of both parities and both
  values of slot bit 6, but 134 of the 336 entry and bit pairs of channel 1
  (72 of channel 0) still see one value only.
* Gate-level simulation ran on the synthesized netlist alone, where every
  run passed from three random starts and from all ones. The final netlist
  was not built for this record.
