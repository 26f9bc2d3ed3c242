.. ============================================================================
.. eco.rst
.. ECO stage on a routed block with hold misses
.. ============================================================================

=======================================
ECO stage on a block with hold misses
=======================================

1 Run
=====

The routed block of the normal flow meets every check of the ECO stage, so
the stage copies it unchanged. To see the stage repair something, run
eco-weak (commit 02109c2) routed the placement of the normal flow (3_place,
DEF sha256 484dabfc, the same as at commit a38dbdc) with the hold margin of
the clock tree and routing stages lowered from 15 ps to -20 ps. Hold repair
then leaves misses of up to 20 ps on its own estimates. Nothing else was
changed. The stages ran by hand in ``build/weak``, with the environment
and the layout tool's command line that make gives them (``LAYOUT_TOOL`` is
set as in ``tools/tools.mk``)::

    W=build/weak
    sed 's/^set hold_margin      15$/set hold_margin      -20/' flow/scripts/cts.tcl   > $W/cts_weak.tcl
    sed 's/^set hold_margin      15$/set hold_margin      -20/' flow/scripts/route.tcl > $W/route_weak.tcl
    ENV="FLOW_TECH=build/tech/tech.tcl FLOW_MARGINS=flow/margins.tcl FLOW_THREADS=4 \
         FLOW_SDC=build/iqe/1_synth/iqe.sdc FLOW_SDC_SHIFT=constraints/iqe_shift.sdc \
         FLOW_ESTIMATE_HOOK=tools/estimates.tcl"
    LP="$LAYOUT_TOOL -threads 4 -no_init -no_splash -exit"
    env $ENV FLOW_PLACED=build/iqe/3_place/iqe.odb FLOW_OUT=$W/4_cts   $LP $W/cts_weak.tcl
    env $ENV FLOW_CTS=$W/4_cts/iqe.odb            FLOW_OUT=$W/5_route $LP $W/route_weak.tcl
    env $ENV FLOW_ROUTED=$W/5_route/iqe.odb       FLOW_OUT=$W/5_eco   $LP flow/scripts/eco.tcl
    python3 flow/scripts/def_changes.py --before $W/5_route/iqe.def --after $W/5_eco/iqe.def \
      --report $W/5_eco/def_changes.rpt
    env $ENV FLOW_ROUTED=$W/5_eco/iqe.odb   FLOW_OUT=$W/6_final       $LP flow/scripts/finish.tcl
    env $ENV FLOW_ROUTED=$W/5_route/iqe.odb FLOW_OUT=$W/6_final_noeco $LP flow/scripts/finish.tcl

The last line finishes the weak route without the ECO stage, for
comparison. Two runs of the chain gave the same DEF at every stage (ECO DEF
sha256 a71e4f22).

2 Cause and fix
===============

Most misses start at input ports. Of the 421 that sign-off found at FF
before the stage, 355 start at ports (230 of them ``axi_rdata`` into
``u_fetch.beat_data``) and 66 at registers. The worst on the stage's own
extraction, from ``xlt_fill_vpn[8]`` to ``u_match.u_lookup.fill_vpn[8]``,
reaches a register clocked 20.8 ps after the mean clock arrival that the
port budgets count from, through the port buffer and one hold buffer. The
lines below are from ``paths_before.rpt`` at FF::

                            116.04  116.04   clock network delay (propagated)
                              0.00  116.04 v input external delay
         1    0.69    6.64    0.57  116.61 v xlt_fill_vpn[8] (in)
         1    3.01   10.32   12.87  129.47 v port_buffer_3892202/Y (BUFx2_ASAP7_75t_L)
         1    0.66    5.07   14.19  143.66 v hold3565/Y (BUFx2_ASAP7_75t_R)
                    5.07    0.04  143.70 v u_match.u_lookup.fill_vpn[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            136.85  136.85   clock network delay (propagated)
                             10.00  146.85   clock uncertainty
                              8.23  155.09   library hold time
                                    -11.38   slack (VIOLATED)

The stage found 465 endpoints under 0 ps and 930 under its 5 ps hold
target, added 2,098 hold buffers (1,727 BUFx2 and 371 BUFx4, RVT), sized 68
BUFx2 up to BUFx4, and routed 3,952 nets again, 2,098 of them new. The
router ended with no violations and no antenna violations. At sign-off the
same endpoint then holds by 24.4 ps at FF.

3 Slack before and after
========================

The slack of the stage's own extraction, from ``eco.rpt`` of run eco-weak,
is given below in ps. Setup, slew, capacitance and fanout had no
violations before and none after.

============ ============= ============= ============ ============
Scene        Setup before  Setup after   Hold before  Hold after
============ ============= ============= ============ ============
func SS      +81.43        +80.33        -5.87        +21.57
func FF      +276.16       +276.24       -11.38       +3.69
shift SS     +6,045.31     +6,044.77     -5.87        +21.57
shift FF     +6,475.30     +6,475.04     -11.38       +3.69
============ ============= ============= ============ ============

Hold TNS fell from -1,864.98 ps (func FF) and -2,008.46 ps (shift FF) to 0.

The sign-off command (1.6d, ``--only slack,electrical``) judged both final
DEFs of run eco-weak, finished without the ECO stage (sha256 077789aa) and
with it (sha256 d04a331b), in a scratch work tree at commit dd091e6, whose
ECO script differs from that of 02109c2 only by the path reports. Its slack
is given below in ps.

============ ============= ============= ============ ============
Corner       Setup before  Setup after   Hold before  Hold after
============ ============= ============= ============ ============
func SS      +90.2         +82.2         -7.0         +18.1
func TT      +215.1        +215.4        -7.9         +15.0
func FF      +279.3        +280.2        -10.3        +1.8
============ ============= ============= ============ ============

The shift mode gave the same hold figures. Lines from the two runs::

    FAIL  slack        30 of 36 items passed, 112 s
            fail hold/func/FF: -0.010339 ns (at least 0), axi_rdata[29] to u_fetch.beat_data[29]$_DFF_P_/D;
                 421 of 14641 endpoints miss, by 2.03 ns in all
    PASS  electrical   13 of 13 items passed, 112 s

    PASS  slack        36 of 36 items passed, 106 s
    PASS  electrical   13 of 13 items passed, 106 s
    figures: period_ns=1.176 setup_slack_ns=0.08224 hold_slack_ns=0.001793

The stage cost 165 um2 of cells (13,045 to 13,210 um2, +1.3%).

4 Changes to the layout
=======================

``def_changes.py`` compared the routed and the ECO DEF of run eco-weak. The
counts are given below.

======================================== ========
Change                                   Count
======================================== ========
cells added                              2,098
cells resized                            68
cells moved by the repair                55
nets added                               2,098
nets with other pins                     1,678
nets with other wires only               416
supply nets changed                      0
======================================== ========

Of the nets whose wires changed, 257 were not among those that the stage
took the wires off. The incremental global route left 200 nets with an
overflow and routed them again with their neighbours, and the detailed
route moved these neighbours aside. 17 nets that lost their wires were
routed back exactly as before.

5 Weak points and what was not checked
======================================

* Only hold misses were met. The setup, slew, capacitance and fanout
  repairs of the stage ran and found nothing to do. Run weak2 (commit
  02109c2), which also took ``repair_design`` out of the clock tree and
  routing stages, left no slew, capacitance or fanout violation either.
* The stage times SS and FF only. Sign-off's TT corner failed hold before
  the stage and passed after it, only because FF binds harder here.
* The 5 ps hold target of the stage left 1.8 ps at sign-off. The worst
  endpoint after the stage (``u_prefetch.u_sram_low.u_ram/wd_in[39]``) met
  hold before it and was not repaired. Its sign-off slack fell from +3.6 to
  +1.8 ps as new wires were routed beside it. Lines of sign-off's
  ``timing/func/FF/hold.rpt`` after the stage::

                      0.0195    0.0020    0.1222 ^ u_fetch.beat_data[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       2    6.3090    0.0477    0.0542    0.1763 ^ u_fetch.beat_data[39]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       1    6.0462    0.0255    0.0257    0.2020 v _29694_/Y (OAI22x1_ASAP7_75t_R)
                      0.0193    0.0010    0.2030 v u_prefetch.u_sram_low.u_ram/wd_in[39] (fakeram7_128x64)
                      0.0259    0.0027    0.1508 ^ u_prefetch.u_sram_low.u_ram/clk (fakeram7_128x64)
                                0.0500    0.2012   library hold time
                                          0.0018   slack (MET)

* The stage added 2,098 buffers for 930 endpoints. With the 1,269 hold
  buffers of the weak clock tree stage the block has 3,367, against 5,011
  in the normal flow (4,383 at the clock tree and 628 after global route),
  whose final area is 13,360 um2. Whether the normal flow should lower its
  hold margins and leave the rest to this stage was not tried.
* The drc, antenna, routing and ir checks of sign-off, equivalence and the
  scan shift simulation were not run on either final layout of this run.
