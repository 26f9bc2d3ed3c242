.. ============================================================================
.. power.rst
.. Sign-off power of release 1.0 by instance kind
.. ============================================================================

==============================
Power by instance kind
==============================

1 Split
=======

Release 1.0 is signed off at 68.776 mW, the power of the routed block at
TT in functional mode on the workload run of the bench. The figures below
come from the whole sign-off run on commit b02b904, the layout of run table2
(final DEF sha256 1a2f1c8d31082931), split by ``make power-split`` on
commit eb966f8. The power check of that run's report gives the total in
these lines::

    "text": "68.78 mW on the run test=workload,seed=9, mode func, corner TT"
    "power_mw": 68.77586524672049,
    "internal_power_mw": 30.660272215612565,
    "switching_power_mw": 1.5533828274088401,
    "leakage_power_mw": 1.5622106774900597,
    "macro_power_mw": 64.04923842288554,

The split by kind is given in the table below. Kinds follow the rules of
the instance counts (runs/instances.rst), and the count of each kind equals
that record's final column. The twelve clkbuf_macro buffers, copies of
leaf buffers that drive the macro clock pins, are counted with the
clock-tree buffers. Shares are of the whole 68.776 mW.

==================== ========= ======== ========= ======== ======== =======
Kind                 Instances Internal Switching Leakage  Total    Share
                               (mW)     (mW)      (mW)     (mW)     (%)
==================== ========= ======== ========= ======== ======== =======
Clock-tree buffers   368       0.367    0.883     0.001    1.251    1.82
Registers            6,773     2.266    0.062     0.003    2.331    3.39
Clock gates          64        0.018    0.000     0.000    0.018    0.03
Logic                21,445    0.165    0.203     0.007    0.375    0.55
Hold buffers         5,258     0.308    0.098     0.001    0.406    0.59
Repair buffers       1,101     0.012    0.139     0.002    0.154    0.22
Port buffers         447       0.065    0.125     0.000    0.191    0.28
Scan-enable buffers  232       0.000    0.000     0.001    0.001    0.00
Taps and fill        57,488    0.000    0.000     0.000    0.000    0.00
Macros, Liberty      12        27.459   0.044     1.547    29.049   42.24
Macros, assumed      12        .        .         .        35.000   50.89
Total                93,188    30.660   1.553     1.562    68.776   100.00
==================== ========= ======== ========= ======== ======== =======

The standard cells draw 4.727 mW (6.87%), and the clock tree and the
registers are the largest part of it. Scan-enable buffers draw only their
leakage because scan_en stays low in functional mode.

2 Macro power
=============

Sign-off's macro figure of 64.049 mW has two parts. The instance table
gives the Liberty power of the twelve macros, 29.049 mW, most of it
internal power. On top of it sign-off adds, to each macro instance, the
power that power.macro_mw of the sign-off limits states, which is the
macro power that the specification assumes for the static IR-drop limit.
These 35.000 mW are not in the instance table and have no internal,
switching or leakage part. Sign-off's internal, switching and leakage
figures are the sums of the table, and power_mw is their sum plus the
35.000 mW. The assumed power is added to what Liberty states, not put in
its place.

The two parts of each macro are listed below.

=================== ========= ========== ========== ===========
Macro               Instances Added each Added (mW) Liberty (mW)
                              (mW)
=================== ========= ========== ========== ===========
fakeram_256x64      8         3.5        28.000     19.360
fakeram7_64x256     1         3.5        3.500      2.439
fakeram7_128x64     2         1.5        3.000      4.833
fakeram_32x46       1         0.5        0.500      2.417
=================== ========= ========== ========== ===========

3 Checks
========

The script fails unless the split agrees with sign-off's power_mw,
internal, switching, leakage and macro figures within 0.0005 mW. It also
fails on a missing file, column or figure, on a line that it cannot read,
on a cell that is neither a kit cell nor a macro of the configuration, and
on a table whose instances differ from those of the layout that sign-off
read. On this run every difference is under 0.0001 mW. ``make
power-split-fail`` runs it on nine bad inputs (a table cut in a line or at
a line end, garbled, without its leakage column or missing, a foreign cell,
a macro raised by 1 mW, a report without its power check, and a
configuration without the macro power), and all nine fail with their
message.

Sign-off's own groups agree with the kinds within 0.0001 mW, which the
script reports and does not judge: clock_power_mw (1.269 mW) is the
clock-tree buffers and clock gates, sequential_power_mw (2.331 mW) the
registers, and combinational_power_mw (1.126 mW) the other standard cells.

4 Not shown
===========

The split leaves the following out or cannot show it.

* Glitch power. The activity comes from a simulation without cell delays,
  as the sign-off report notes.
* Real macro power. Both macro parts are estimates: the Liberty views of
  the fakeram models and the assumed figures of the limits.
* The registers' power at the clock pin. The table gives one internal
  figure for each instance, not one for each pin, so the registers'
  2.266 mW of internal power cannot be split into clock and data parts
  from it.
* Taps, filler and decap cells. The libraries that sign-off reads hold no
  model of them, so they count as zero, decap leakage included.
* Shift mode, other corners and other workloads, which sign-off does not
  analyse for power.
