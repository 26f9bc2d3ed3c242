.. ============================================================================
.. views-timing.rst
.. Hand-off view timing traced against sign-off
.. ============================================================================

==========================================
Hand-off view timing against sign-off
==========================================

1 Difference
============

The functional constraints of the hand-off views at SS give a worst setup
slack of +73.79 ps (``make check-views``), as the final stage does, while
the whole sign-off run of commit b02b904 gives +77.59 ps on the same layout
(run table2, final DEF sha256 1a2f1c8d31082931). The two figures belong to
different paths, as the table below shows.

============ ======================================================= ======= ========
Class        Path                                                    Views   Sign-off
============ ======================================================= ======= ========
register     ``u_regs.queue_enable[6]`` to ``u_prefetch.held[8][3]`` +73.79  +86.43
port budget  ``rst_n`` to ``u_request_fifo.u_write_request_sync``    +84.51  +77.59
============ ======================================================= ======= ========

The second path ends at the first stage of the synchronizer in
``u_ring_node``, and its slack, in ps like every slack here, is set by the
port budget of ``rst_n``. The views are 12.64 ps pessimistic on the first
path and 6.92 ps optimistic on the second. Sign-off's worst path is the
second and the views' worst is the first, so the worst slacks differ by
3.80 ps.

2 Timing runs
=============

The views' timing run at SS (``FLOW_VIEW=time``, functional mode) was
repeated by hand on commit 3dd2030, each time with one of its inputs
replaced by sign-off's. Sign-off's inputs were read from its run folder:
the SPEF of its own extraction (``parasitics/SS.spef``) and the library
list of its functional timing at SS (``timing/func/SS/sta.tcl``), which
reads RVT first and takes its own copy of each SEQ library, without the
``when`` conditions of the clock gates' arcs. The runs took
these commands::

    read_lef ... (technology, cell and macro LEF of the set-up)
    foreach lib $LIBS { read_liberty $lib }
    read_db build/iqe/6_final/iqe.odb        (read_def build/iqe/6_final/iqe.def in OpenROAD)
    read_spef $SPEF
    set ::clock_tree_built 1
    read_sdc $SDC
    # with constraints/iqe_func.sdc only, as sign-off times:
    set_propagated_clock [all_clocks]; read_spef $SPEF
    report_checks -path_delay max -from ... -to ... -format full_clock_expanded

The results are listed below, in ps. Run A is the views' own timing,
and run E reproduces sign-off's figures on both paths.

======= ============== =================== ========== =========== ======== ========= =========
Run     Parasitics     Constraints         Libraries  Timer       Worst    Register  Port path
                                                                           path
======= ============== =================== ========== =========== ======== ========= =========
A       views          iqe_func_ss.sdc     set-up     layout tool +73.79   +73.79    +84.51
B       sign-off       iqe_func_ss.sdc     set-up     layout tool +86.09   +86.09    +86.86
C       views          iqe_func.sdc        set-up     layout tool +73.79   +73.79    +76.27
D       sign-off       iqe_func.sdc        sign-off   layout tool +76.94   +86.09    +76.94
E       sign-off       iqe_func.sdc        sign-off   OpenROAD    +77.59   +86.43    +77.59
======= ============== =================== ========== =========== ======== ========= =========

Run D with the set-up's libraries gave the same figures, as did run E, so
the library list and sign-off's SEQ copy change no setup slack at SS.

3 Causes
========

3.1 Parasitics
--------------

The views' SPEF is written by the layout tool's own extractor, and so is
the final stage's, from which the final slack of +73.79 ps comes. Sign-off
extracts with OpenRCX in OpenROAD. Both take the platform's
``rcx_patterns.rules``. Over the 37,181 nets in both files the totals are
as follows.

================================ ============== ==============
Figure                           Views' SPEF    Sign-off SPEF
================================ ============== ==============
Total capacitance                55.02 pF       50.44 pF
Capacitance to ground            40.00 pF       23.41 pF
Coupling entries                 15.03 pF       27.03 pF
Total resistance                 13.87 Mohm     13.94 Mohm
================================ ============== ==============

The views' SPEF holds 9.1% more capacitance in all, and the median net
15.2% more. OpenRCX run on the final DEF in OpenROAD gave sign-off's
capacitance exactly, net by net (and less resistance, because sign-off sets
the cut resistances first). Every cell of the register path drives the
larger load. The lines of ``_29109_`` read as follows in the views' timing
(ps) and in sign-off's ``setup.rpt`` (ns)::

         6    7.3141   62.9078   57.2868  406.2937 ^ _29109_/Y (AND2x2_ASAP7_75t_R)
         6    6.9411    0.0602    0.0558    0.4149 ^ _29109_/Y (AND2x2_ASAP7_75t_R)

From the launching clock pin to the D pin the path takes 1034.79 ps in the
views and 1022.2 ps at sign-off. With sign-off's SPEF (run B) the
views' timing gives the register path +86.09 ps, 12.30 ps of the 12.64 ps.

3.2 Driving cells
-----------------

The views' constraints leave out ``set_driving_cell``, so that the timing
models do not count the block's own input buffer (integration notes,
section 2.2). The ``rst_n`` input then switches at once and its port
buffer is faster, and the clock ports lose their driver too, which moves
both the reference arrival and the capturing clock. The views' timing and
sign-off read as follows at the input::

                            820.6400  820.6400 v input external delay
         1    0.6246    0.0000    0.0000  820.6400 v rst_n (in)
         1    4.0348   24.1780   26.5611  847.2011 v port_buffer_2782127/Y (BUFx2_ASAP7_75t_L)

                              0.6000    0.8325 v input external delay
         1    0.6249    0.0150    0.0013    0.8338 v rst_n (in)
         1    3.9793    0.0240    0.0308    0.8647 v port_buffer_2782127/Y (BUFx2_ASAP7_75t_L)

With the project's constraints (run C) the port path loses 8.24 ps and
reads +76.27 ps. The register path keeps +73.79 ps, because the clock
port's driver delays its launch and its capture alike.

3.3 Timer
---------

On the same inputs the two timers differ by 0.65 ps on the port path and
0.34 ps on the register path (runs D and E). On the port path the
layout tool's timer puts 5.08 ps on the clock port's driving cell against
5.34 ps in OpenROAD, and the reference register that the constraints
choose at the mean clock arrival is then another one:
``u_decode.g_head[1].high_q[13]`` at 233.17 ps against
``u_match.g_slot[1].u_slot.pred[102]`` at 232.50 ps. The register path
differs by delay calculation alone.

4 Endpoints
===========

Every endpoint with a setup check in sign-off's functional timing at SS
(output ports aside) and less than 1 ns of slack was timed in runs A to E
and compared with sign-off's slack: 10,668 endpoints whose worst path
starts inside the block and 1,319 whose worst path starts at an input. The
differences (run less sign-off) are listed below, in ps.

======= ========================== ==========================
Run     From inside, median        From an input, median
        (10%, 90%)                 (10%, 90%)
======= ========================== ==========================
A       -2.84 (-15.57, -0.38)      +6.89 (+1.32, +10.93)
B       -0.01 (-0.57, +0.08)       +9.06 (+4.07, +12.92)
C       -2.84 (-15.57, -0.38)      -1.56 (-6.28, +0.37)
D       -0.01 (-0.57, +0.08)       -0.70 (-5.52, -0.61)
E       +0.00 (-0.00, +0.00)       +0.00 (-0.00, +0.00)
======= ========================== ==========================

The extractor accounts for the register paths and the driving cells for
most of the port paths, as on the two paths of section 1.

5 Corners of the views
======================

Each timing model is written by a run of its own, which reads the
Liberty of its corner alone (``lib_files_ss``, ``_tt`` or ``_ff`` of the
set-up). The logs of ``make views`` of run table2, whose stamp is current on
commit 3dd2030, each read 15 cell libraries of one corner and the four
typical macro views:
``func_ss_time.log`` 15 of SS, ``func_tt_time.log`` 15 of TT and
``func_ff_time.log`` 15 of FF. The models' clock-to-output arcs differ by
corner accordingly. The first row of ``cell_rise`` in the first
``rising_edge`` arc of ``xlt_rsp_valid`` from ``clk`` reads::

    iqe_ss.lib  334.63, 337.82, 348.95, 368.15, 479.47, 628.17
    iqe_tt.lib  236.36, 238.33, 245.35, 280.12, 326.28, 418.76
    iqe_ff.lib  181.11, 182.45, 187.36, 195.46, 241.86, 303.80

Nothing was changed in the views, so there is no before and after.

6 Outcome
=========

The difference is explained, and no file of the flow was changed for it.
The hand-off SPEF and the timing models carry the layout tool's extraction,
so their register-to-register paths at SS are slower than sign-off times
them, by a median 2.84 ps and by 15.57 ps or more for a tenth of the
endpoints. The final stage's SPEF gives the same slacks as the views'
(+73.79 ps and +76.27 ps in run C). The ECO stage uses the same extractor,
and its figures were not compared. The port paths of the views are faster
than sign-off's by a median 6.89 ps, because the driving cells are left
out, whose place the top's own drivers take.

Only functional setup at SS was traced. Hold, the shift mode and the TT
and FF views, whose worst setup slacks lie 3.72 ps and 2.88 ps above
sign-off's, were not compared path by path.
