.. ============================================================================
.. mutants.rst
.. Surviving mutants and the tests added for them
.. ============================================================================

=================
Surviving mutants
=================

1 Runs
======

The mutation check of the sign-off command was run on the testbench of three
commits, as listed below. Its draw was the same each time, since the RTL did not change.

=========== ====================================== ============ ============
Commit      Run                                    All (bar 26) Control (14)
=========== ====================================== ============ ============
b1f3985     whole sign-off run estimates           26 of 30     18 of 20
ba90d45     lock, design, bench, coverage, mutants 28 of 30     17 of 20
26cd5b8     whole sign-off run                     28 of 30     18 of 20
=========== ====================================== ============ ============

2 Tests added
=============

Three tests were added for the survivors of run estimates. Each was seen to
fail with its mutation applied by hand to a copy of the RTL and to pass on
the RTL itself.

====== ================================== =========================================
Mutant Test (run)                         Result in the sign-off run of ba90d45
====== ================================== =========================================
9      test_error_per_queue (errors)      caught
12     test_single_page_turns (sync)      caught
7      test_fill_cancels_writeback_loaded survived: the fill window depends on the
       (ordering)                         arbiter's timing
====== ================================== =========================================

Mutant 91 (the drop of ``xlt_req_ready`` before the first reserved cycle of
a new scan) was caught in run estimates by the ordering run's check of the
first four cycles of a scan. The new ordering tests moved the phase at which
that scan starts, and it survived in the run of ba90d45. A predicate enters
a slot in step with ``axi_rready``, which is high every other cycle, so a
test that only moves its release reaches two of the four phases at most,
and which two depends on the ring and AXI timing. test_scan_entry_phases
(scan_share run, commit 26cd5b8) moves the release one cycle per try until
the scan has started in all four phases, and fails with mutant 91 applied
to a copy of the RTL in both simulators.

Mutant 7 still has no test that catches it. The sign-off check mutates the
RTL after synthesis has unrolled its loops, and the mutant disables only
the compare of the youngest of the four write-back queue entries, where the
hand mutation had disabled all four. During test_fill_cancels_writeback_loaded
the queue never held more than two entries. A catching test needs a fill
written while four write-backs are queued and the youngest is for the
fill's set and way, which takes a scan with hits under full lookup load and
a fill timed to the set that the scan read last. The scan pointer is not
visible at the ports, and no such stimulus was written.

3 Survivors that no port shows
==============================

The following survivors were traced through the RTL, and no sequence at the
ports was found that shows them.

====== =====================================================================
Mutant Reason
====== =====================================================================
23     Bit 8 of walk cache way 2 inverted on write. The compare slices read
       only bits 63:10 of each way, bits 9:0 are only carried through the
       read-modify-write, and scan_out is tied low in the RTL.
93     The register read data reloaded on any queue context response. It
       differs only for a write, whose response carries no data.
101    A slot's drain queue taken on the inverted retire condition. A sync
       can then be granted one or two cycles earlier, but its completion
       write still starts at least seven cycles after the retirement, after
       every lookup in flight has been answered, so the ordering rules hold
       either way. All eleven runs pass with it applied to every slot.
====== =====================================================================
