Cluster routed on the partition's sixth layout, with an ECO stage
=================================================================

Both levels were rebuilt from an empty build folder on a new machine:
``make layouts`` at commit 201cc4c gave back the partition's fifth layout
(finish report setup WNS +39.2 ps, as in partition-08) and the cluster's
cluster-route-02 (+27.5 ps) in 10 min 45 s on eight threads. The cluster
then went through the new ECO stage (``make eco-mdd_cluster``), the
partition got its output buffers beside its pins (partition-09), and the
cluster was built again on the new views (``make views-mdd_cluster`` and
``make synth-mdd_cluster place-mdd_cluster route-mdd_cluster
eco-mdd_cluster finish-mdd_cluster``, eight threads, about ten minutes).
The final layout is from commit 398e8ee.

ECO stage, by try
-----------------

.. list-table::
   :header-rows: 1

   * - Try
     - Layout
     - What the stage did
     - Result
   * - 1 (first form, not committed; margin 15%)
     - cluster-route-02 again (partition-08 views)
     - nine ring outputs within 15% of the slew limit: a BUFx6f 1.5 um
       outside each partition pin
     - 0 router violations; still 4 slew violations, on ``ring_out_data[1]``
       of ``u_feed7`` (341.7 ps) and ``u_feed3`` (332.3 ps), because the
       partition pin itself carried 27.6 fF of wire inside the block. Led to
       partition-09.
   * - 2 (not committed)
     - cluster-route-03 (partition-09 views)
     - no net within 15% of the slew limit; hold WNS -5.3 ps at FF, at
       ``time_reg[61]`` from ``time_now[61]``
     - stage failed, as it should (no hold repair yet)
   * - 3 (e5d93b9)
     - the same
     - 18 hold buffers (margin 10 ps)
     - setup +38.4 ps, hold +9.0 ps, 0 router violations; the sign-off's
       slack and electrical checks then failed slew at one top buffer,
       ``load_slew15116/A``, 324.5 ps against 320 ps
   * - 4 (not committed)
     - the same
     - margin 25%: one net (a 243 um wire from a BUFx24, 269.3 ps at its far
       end in the stage's extraction); buffer beside the driver; hold repair
       of every end to a margin of 10 ps
     - 3,282 hold buffers on scan and record paths that met hold: rejected
   * - 5 (398e8ee)
     - the same
     - the same net buffered midway along the wire (403.5, 219.5 um, in a
       column channel); hold padding of the ends under 5 ps alone
     - one slew buffer, three cells resized for hold; setup +38.7 ps,
       hold +6.0 ps, 0 router violations; the sign-off's slack and
       electrical checks pass (setup +48.3 ps, hold +3.2 ps)

The sign-off's extraction read the 243 um wire's far-end slew 20% higher
than the stage's (324.5 against 269.3 ps), against 2% on the partition
pins' nets, hence the 25% margin.

.. code-block:: text

   Before the ECO
     setup WNS 38.7 ps, hold WNS -5.3 ps
     slew violations: 0
     capacitance violations: 0
   Nets within 25% of the slew limit at SS: 1
     buffer eco_slew25669 on net15112 at {403.51 219.51}, driver load_slew15115/Y, 269.3 ps at load_slew15116/A
   Hold WNS -5.3 ps is under the margin of 5.0 ps: hold repair
     cells added by hold repair: 0
     hold WNS after repair (before routing) 6.0 ps
   Placed and routed the edit: overflow 0.0 edges 0 violations 0 setup 38.83 hold 5.98 tns 0.0
   After the ECO (1 slew buffers)
     setup WNS 38.7 ps, hold WNS 6.0 ps
     slew violations: 0
     capacitance violations: 0

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-03
   * - Router violations
     - 0 (route and ECO)
   * - Setup WNS at the finish report
     - +38.7 ps
   * - Slew violations (sign-off, SS)
     - 0

The sign-off of this layout is in ``runs/signoff-02.rst``.
