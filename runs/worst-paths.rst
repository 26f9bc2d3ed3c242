.. ============================================================================
.. worst-paths.rst
.. Worst sign-off endpoints by path class
.. ============================================================================

================================
Worst endpoints at sign-off
================================

1 Endpoints
===========

``make worst-paths`` lists the worst endpoints of the whole sign-off run
with the class of their path. The figures below come from the whole
sign-off run of commit e2dae88 on the layout of run table2 (final DEF
sha256 1a2f1c8d31082931).

The five worst setup endpoints of functional mode at SS are listed below.

========= ==================== ============================================================
Slack     Class                Path
========= ==================== ============================================================
+77.6 ps  port budget          rst_n to u_ring_node.u_request_fifo.u_write_request_sync
                               first stage
+80.9 ps  port budget          rst_n to u_ring_node.u_response_fifo.u_read_gray_sync
                               first stage, bit 0
+81.6 ps  port budget          rst_n to u_ring_node.u_response_fifo.u_read_request_sync
                               first stage
+81.7 ps  port budget          rst_n to u_ring_node.u_response_fifo.u_read_gray_sync
                               first stage, bit 1
+86.4 ps  register to register u_regs.queue_enable[6] to u_prefetch.held[8][3]
========= ==================== ============================================================

The five worst hold endpoints of functional mode at FF are listed below.
Each is a scan input, timed in functional mode as well because the scan
multiplexer's select is only held by case analysis.

========= ==================== ============================================================
Slack     Class                Path
========= ==================== ============================================================
+11.3 ps  scan                 u_decode.g_head[4].low_q[2] to u_decode.g_head[5].high_q[11]
+11.9 ps  scan                 u_completion.write_queue[0] to u_fetch.keep_mask[0][2]
+12.0 ps  scan                 u_fetch.beat_data[0] to u_fetch.line_address[2]
+13.2 ps  scan                 u_match.g_slot[1].u_slot.drain_count[2] to
                               u_decode.g_head[10].low_q[8]
+13.4 ps  scan                 u_decode.g_head[13].use_q[0] to u_decode.g_head[3].mask_q[4]
========= ==================== ============================================================

In shift mode the worst setup endpoint has +6,037.0 ps (scan_en into the
scan enable of u_ring_node.ring_out_data[14] at SS) and the worst hold
endpoint is the same scan path as in functional mode, +11.3 ps at FF.

2 What limits the clock
=======================

The clock is limited by a port budget. The four worst setup endpoints are
the reset input rst_n into the first stages of the ring FIFOs'
synchronizers, whose synchronous reset puts rst_n on their data input.
Like the other core inputs it arrives 600 ps after the mean clock arrival,
which leaves 576 ps of the 1,176 ps period before the uncertainty. The
reset's pin lies near the east end of the south edge and the ring node at
the middle of the west edge, so the wire between them decides these
paths. The worst path that
starts and ends at registers has +86.4 ps, and no path from a macro read to
the compare logic is among the five.

3 Classes
=========

A path is classed by its end and start pins, in this order: scan (shift
mode, a scan input or a scan-in port), port budget (a port at either end),
crossing (from the ring FIFO storage or into a synchronizer's first stage),
macro read to compare (from a macro pin), macro input (into a macro pin)
and register to register. The classes were not checked against the full
path reports beyond the ones above.
