.. ============================================================================
.. pin-placement.rst
.. Record of the clock and reset pin placement
.. ============================================================================

================================
Clock and reset pins at the band
================================

The first placement of the complete RTL had clk and rst_n among the scan pins
at the south-west corner. Its worst paths ran from rst_n, which fans out to
every control flip-flop, and through the three lookup port outputs that the
RTL then gated with rst_n.

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: xlt_fill_ready (output port clocked by clk)
    slack (VIOLATED)                     -55.4

The reset tree had to cross the whole die before reaching the match array.
clk and rst_n were moved to the south edge at the mouths of the south tag
channels, next to the match array's control logic, and kept on the edge that
the plan gives them. The RTL was then changed so that the lookup port
outputs come straight from registers (interface specification, section 8.1),
which removed the port-to-port path.

================================ ========== ==========
Placement                        WNS (ps)   TNS (ps)
================================ ========== ==========
clk and rst_n at the south-west  -55.4      -162.8
clk and rst_n at the band        +30.4      0
registered lookup outputs        +78.3      0
================================ ========== ==========

The grid was widened at the same time from 1.6 um M9 straps every 10.8 um to
0.8 um straps every 5.4 um. A trial static drop estimate at TT, with an input
activity of 0.2 and the assumed macro power, fell from 3.44% to 0.77% on VDD
and from 3.76% to 1.25% on VSS. That estimate is not the sign-off figure,
which needs the workload's activity and the routed grid.
