Partition through detailed routing
==================================

The partition was taken one stage further, from the clock tree and global
route of partition-05 (``make -f Makefile.flow route-mdd_decoder``, six
threads, on the committed scripts). Detailed routing took under a minute and
ended with two violations that it could not remove:

.. list-table::
   :header-rows: 1

   * - Violation
     - Layer
     - Place
   * - metal spacing between net ``_016931_`` and ``u_ingress.u_odd.u_macro``
     - M4
     - (83.017, 1.152) to (83.044, 1.176) um
   * - short between net ``_016931_`` and VSS
     - M4
     - (82.992, 1.152) to (83.017, 1.176) um

The net is the odd ingress macro's ``rdata_out[0]``. That pin lies on the
macro's west edge, 24 nm from the first of the macro's own VSS strips on M4,
and the wire that reaches it runs into the strip. A second run with both
ingress macros eight rows off the core edge gave the same two violations,
moved up with the macro, so the core edge is not the cause; the access to
that pin is. A third run blocked M4 inside the macro between its pins and its
own obstruction, so that every pin would be reached from outside. It ended
with six violations in the same band, on two more pins of the same macro,
so the router still reaches these pins from inside. Neither change was kept.
No antenna violation was found in any of the runs.

Not run: timing and clock figures on the routed database, extraction, fill,
GDS and the sign-off. The next step is to find how the router chooses its access points on these
24 nm pins (or to give it a run-time copy of the macro's LEF with the supply
strips pulled back from the pin edge), then the finish stage and a full
sign-off run of the partition.
