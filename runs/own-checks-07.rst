Own checks on partition-11 and cluster-route-09
===============================================

Run in the clone of signoff-07 on the final files of both steppings.

.. code-block:: text

   scan-shift-mdd_decoder: 10 passed, 0 failed (chains 0 to 6 2058, chain 7 2053 inverting, 8 332, 9 118)
   scan-shift-mdd_decoder_rev_b: 10 passed, 0 failed (chain 1 2056, chain 2 2052)
   scan-shift-mdd_cluster: 13 passed, 0 failed (0 to 6 16464, 7 16424, 8 2656, 9 944, 10 and 11 4284, 12 86, all true)
   scan-shift-mdd_cluster, rev_b: 13 passed (chain 1 16448, chain 2 16416)
   vt mix: partition 85433 cells, SLVT 3676 (4.3%); rev_b 85400, SLVT 3673 (4.3%); top 33612, SLVT 3624 (10.8%): PASS
   reset check: 925 core samples, 0 errors (rev_a and rev_b RTL)

Not yet run, because they read the sign-off runs' files: flat timing, flat
clock, flat IR drop, utilization and reset spread.
