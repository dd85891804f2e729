===============
First full pass
===============

1 Runs
======

The synthesized netlist of commit 654959d was taken through the layout flow
to GDS in the flow variant ``base``, with the clock tree, routing, finish,
ECO and hand-off steps that this pass adds to ``flow/``. The layout takes
about 5 min from the netlist to GDS on 8 threads. The whole sign-off command
(``signoff run signoff/wdp.toml -j 8 --out build/signoff/wdp``) was run three
times on 21 December 2026, each time on the layout then current.

==========  ================  =============  ===========================================
Run         Layout built at   Wall time      Layout
==========  ================  =============  ===========================================
First       09:53             51 min 47 s    first routed layout
Second      11:22             34 min 26 s    power grid and macro clocks reworked
Third       11:58             34 min 7 s     hold repair on the extracted layout added
==========  ================  =============  ===========================================

The picture below was made by ``make final-picture`` from the final DEF of
the layout of 11:22. It shows the macros and the clock wires.

.. image:: first_full_pass.png

2 First run
===========

2.1 Timing
----------

Setup and hold were met in both modes at all three corners. The worst slack
of each check is given below.

============  ======  ======  ======  ==================================================================
Check         SS      TT      FF      Worst path
============  ======  ======  ======  ==================================================================
Setup (ps)    +15.6   +217.2  +288.4  ``u_channel0.u_transcode.read_data_q[174]`` to ``event_ue_q`` (SS)
Hold (ps)     +13.6   +7.4    +1.3    ``ch1_wr_data[18]`` to ``u_channel1.u_ingress.port_data_q[18]``
============  ======  ======  ======  ==================================================================

The worst setup path is the SEC-DED syndrome and event decision of the four
words in cycle 3 of the write drain (five levels of syndrome logic, then ten
of the uncorrectable decision). Its launch register stands behind the
transcode read-data clock gate, whose branch reaches it 65 ps after the
capture register's clock, so a third of the path's delay is clock skew. The
next paths are the merge unit's own SEC-DED decision
(``u_channel0.u_merge.new_read_q[30]`` to ``uncorrectable_fixed_q[0]``,
+33.8 ps). No register-to-register path failed.

The clock figures were 357 ps of mean insertion at SS, 31.7 ps of skew,
17.7 ps of port-register offset from the mean (limit 46.9 ps) and 32.3 ps of
clock-pin slew at TT (limit 60 ps).

2.2 Findings
------------

The run ended with SIGNOFF FAIL. Most checks failed only because their rows
in ``signoff/pending`` still said that no layout existed, and nothing under
those rows failed. The checks that found a fault are listed below.

===========  =======  ================================================================================
Check        Class    Finding
===========  =======  ================================================================================
structure    logic    26 unread inputs: ``reg_wdata[7:3]`` and ``reg_wdata[31:11]``
ir           layout   6.05% on VSS (42.4 mV) and 5.94% on VDD (41.6 mV) against 3%, at the SRAMs
drc          decks    12 markers of M7.W.2 and 5,932 of V6.S.1-2-3, on 68 of the 336 windows
record       project  ``runs/signoff.csv`` has no row for the design
===========  =======  ================================================================================

Every other check passed or did not apply: design, bench (10 runs), coverage
(100% of lines and branches), mutants (86.7% and 85.0%), gatesim, size,
equiv, rtl, crossings, placement, macros, grid, routing (0 router markers),
power (214.2 mW), lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. The report lines of the layout findings
were:

.. code-block:: text

   OPEN  ir    fail drop/VDD: 5.9444 % (at most 3), 41.6 mV at u_channel1.u_queue.g_bank[1].u_sram.u_ram
               fail drop/VSS: 6.053 % (at most 3), 42.4 mV at u_channel1.u_merge.g_buffer[2].u_sram.u_ram
   OPEN  drc   fail rule/M7.W.2: 12 of 'Max. horizontal width of M7 : 640nm' at (115.32, 126.18) ...
               fail rule/V6.S.1-2-3: 5932 of 'Min. spacing between V6 : 45nm' at (158.63, 126.14) ...

3 Causes and fixes
==================

3.1 Router markers at two register files
----------------------------------------

Before the first GDS, detailed routing stopped with 830 markers, nearly all
on M4 at the pin edges of ``u_channel0.u_queue.g_bank[2]`` and
``u_channel1.u_queue.g_bank[4]``. A register-file pin is a 24 nm square on M4
at the macro edge, 48 nm from the macro's M4 supply strips and 76 nm from its
M4 obstruction. Where an M5 track crosses the pin, or lies just behind it, the
router dropped a via there, and the via's M4 enclosure broke spacing to the
strip or the obstruction. ``flow/route_setup.tcl`` now closes M5 over the
first 120 nm of every register file's pin edge before global routing, so the
pins are left on M4. Detailed routing then ended with no marker. The GDS
merge also stopped once, on the macros without GDS, because
``GDS_ALLOW_EMPTY`` is read as one regular expression.

3.2 Via stacks of the power grid
--------------------------------

M6 and M8 both run east-west, and each M8 strap lay over an M6 strap of its
own net, so the M6 to M8 connection became one M7 plate under the whole strap
(M7.W.2) filled with V6 cuts 44 nm apart (V6.S.1-2-3). The M8 straps now lie
between the M6 pairs, and every M6 strap is joined to each M9 strap that
crosses it by a stack of square cuts in six columns at an 80 nm pitch, which
keeps M7 under 640 nm. The M9 pitch went from 27 um to 13.5 um to halve the
M6 run to the nearest stack.

3.3 Static drop at the register files
-------------------------------------

The worst drop of the first run lay at the register files. Each register
file draws its current through its own M4 strips, which meet the grid only
where an M5 strap crosses them. With the stacks of section 3.2, a partial
run (``--only ir,drc,grid,routing`` on the layout of 10:41) gave 3.37% on VDD
and 4.21% on VSS, with the logic under 8 mV, and passed drc. The M5 pitch
then went from 5.4 um to 2.7 um, so that three strap pairs cross every
register file.

3.4 Macro clock pins
--------------------

The tree builder placed the register files and PHY macros on a tree of their
own. The macro clock pins now come off the clock net before the tree is
built, and each macro gets a buffer fed from the tree net whose arrival gives
the wanted lead on the mean register arrival: 90 ps for the PHY (its internal
insertion) and 55 ps for the register files. Chosen on placement wires, the
project's clock report found the PHY's internal clock 25 to 29 ps early on
the extracted layout of 10:41, against 15 ps allowed. The choice is now made
on global routes, aimed 20 ps short of the wanted offset, because global routes still
put the macro clock pins about that much later than extraction does. On the
layout of 11:22 the report gives the PHY 14.9 ps off the mean and the
register files 41 to 58 ps ahead at SS.

3.5 Hold at one input port
--------------------------

The second run met every check of timing but one: hold at FF missed by
0.5 ps from ``ch1_wr_ecc[0]`` to ``u_channel1.u_ingress.port_ecc_q[0]``, the
only endpoint of 29,546 to miss. The flow's last hold repair had worked on
global-route wires and had left 10 ps. The routed layout now gets one more
hold repair before the final report (``flow/eco.tcl``). It extracts the
routed wires, reads the SPEF into each corner and the committed SDC once
more, repairs hold, and routes the changed nets again. In its own view the
worst hold went from +0.2 ps to +10.0 ps with 1,297 more hold buffers, and
detailed routing again ended with no marker. A partial sign-off run of slack
and electrical on that layout gave +28.0 ps of setup and +7.9 ps of hold, and
no slew or capacitance miss.

3.6 Project checks
------------------

The project's own checks (``make own-checks``) passed on the layout of 11:58.
The scan shift simulation found 16 chains, the longest of 865 flops, and
compared 28,774 ``scan_out`` bits with no error. The four-state reset
simulation found no unknown control output after reset. The clock report
gave the PHY's internal clock 14.9 ps off the register mean at SS, within the
15 ps allowed but with little to spare, and the register files 41.0 to
58.4 ps ahead. SLVT cells are 5.2% of the cells, against 25%.

4 Before and after
==================

The table compares the three full runs.

=================================  ==============  ==============  ==============
Figure                             First run       Second run      Third run
=================================  ==============  ==============  ==============
Verdict                            FAIL            FAIL            OPEN
Setup slack, func SS (ps)          +15.6           +28.0           +28.0
Hold slack, worst (ps)             +1.3            -0.5            +7.9
IR drop VDD / VSS (%)              5.94 / 6.05     2.10 / 2.65     2.10 / 2.65
DRC markers judged                 5,944           0               0
Router markers                     0               0               0
Clock skew / port offset (ps)      31.7 / 17.7     27.3 / 13.3     27.3 / 13.3
Power (mW)                         214.2           214.1           214.3
Cell area (um2)                    9,469           9,395           9,501
Utilization (%)                    57.2            56.9            57.3
=================================  ==============  ==============  ==============

The third run ended with SIGNOFF OPEN. Every check passed or did not apply,
except the two that ``signoff/pending`` lists: the unread inputs of
``structure`` and the missing ``record`` row. The drop figures are estimates,
because the register files' and PHY macros' power is only what their Liberty
views and the specification's fixed loads state.

5 Open items
============

The items below remain open after this pass.

* The 26 unread ``reg_wdata`` inputs are now listed under ``[[allow]]`` in
  the sign-off configuration with the register map's reason, and
  ``runs/signoff.csv`` was written by a fourth full run on the third run's
  layout. That run failed only ``record``, on its own pending row, and the
  clean rebuild that followed gave SIGNOFF PASS (``runs/README.rst``).
* The DRC deck ran on 68 of 336 windows. Other windows can be drawn with
  ``--seed`` and were not.
* The register files and PHY macros are black boxes to lvs and drc, and the
  register files' timing and power rest on typical-only views.
