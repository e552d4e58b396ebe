Partition at three engines through placement
============================================

After the engine and the ordering unit were made smaller and the engine
count set to three, the partition was synthesized and placed again
(``make -f Makefile.flow synth-mdd_decoder place-mdd_decoder``, commit
ce2454b).

The first attempt stopped in the macro placement script, which expected
four descriptor copies. With three engines the north-east slot of the macro
walls stays empty and the three copies take the other slots, one beside each
engine. The placed-design check then found 1,636 supply pins with no net, on
the scan enable buffers and spare cells that are added after the power grid
is built. The post-placement hook now connects them before the database and
DEF are written, and the check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-03 (four engines)
     - partition-04 (three engines)
   * - Cells after synthesis
     - 112,570
     - 70,763
   * - Registers
     - 21,900
     - 16,898
   * - Die
     - 147.5 x 292.7 um
     - 125.9 x 249.6 um
   * - Utilization placed
     - 56.1%
     - 56%
   * - Setup WNS, TNS
     - -4.4 ps, -5.3 ps
     - +50.5 ps, 0
   * - Hold WNS
     - not read
     - +8.5 ps
   * - Global route
     - 7,404 gcell edges over the adjusted capacity
     - 228 edges, 324 tracks over the adjusted capacity, none over the real one

The bank channel, which carried most of the congestion at four engines
(5,698 tracks over), now holds 64 of the 228 congested edges. The placement
check passes all ten rules (aspect ratio 1.98, utilization 55.9% of the
core, nine macros on their walls with pins facing the centre, halos, 315
pins on their edges, ten scan chains of 118 to 2,056 flops, spares beside the
arbiters, taps). The early sign-off passes lock, taps, constrained,
exceptions and sdc on the placed DEF.

Not run: clock tree, routing, hold repair, and timing with extracted
parasitics.
