.. ============================================================================
.. slot-count.rst
.. Record of the predicate-slot count decision
.. ============================================================================

========================================
Predicate-slot count from the first size
========================================

The design plan sets NUM_SLOTS within 2 to 6 so that the instance count,
with what the later stages add, comes nearest the planned 50,000. The first
complete RTL was synthesized and placed at NUM_SLOTS = 4 (runs
synth-slots4 and place-slots4), and synthesized and placed again at 6.

The counts are given below. The placed count holds taps, the scan-enable tree
and placement repair. The clock tree and hold repair are still to come, so
their share is estimated: about 400 clock buffers for 6,800 flip-flops at
some 20 sinks a leaf, and 2,000 to 4,000 hold buffers at the scan paths and the
1,055 macro input pins.

========== ============ ========= ===================== ===============
NUM_SLOTS  Synthesized  Placed    Added at placement    Estimated final
========== ============ ========= ===================== ===============
4          25,327       29,841    4,514                 32,000 to 34,000
6          28,246       33,071    4,825                 35,500 to 37,500
========== ============ ========= ===================== ===============

Each slot adds about 1,460 cells in synthesis, fewer than the 2,500 of the
first estimate. No count within the accepted range reaches 50,000, and 6
comes nearest, so NUM_SLOTS is 6. The planned size is corrected to about
37,000 instances in the design plan. The sign-off ceiling of 100,000 cells
is not approached.

Placed timing at SS did not suffer from the two extra slots. The worst setup
slack went from +78.3 ps to +146.8 ps, which is within the run-to-run spread
of placement, and no path of the match array's compare slices is among the
worst. The throughput bench of the match array gave 1,027 scan cycles at four
slots and 1,031 at six, against a limit of 1,100.
