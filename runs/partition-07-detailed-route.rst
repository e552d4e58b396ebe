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
that pin is. The change was not kept. No antenna violation was found.

Not run: timing and clock figures on the routed database, extraction, fill,
GDS and the sign-off. The next step is an access rule for the macro's first
pins (a routing blockage beside the VSS strip or a pin-access setting), then
the finish stage and a full sign-off run of the partition.
