Cluster routed on the final partition views
===========================================

The cluster top was built again from synthesis to the merged GDS on the
views of the partition's fifth layout (partition-08), with the committed
scripts of 7b02fdf (``make -f Makefile.flow synth-mdd_cluster
place-mdd_cluster route-mdd_cluster finish-mdd_cluster``, six threads, about
twelve minutes while other runs shared the machine). Unlike
cluster-route-01 it needs no corrected copy of the abstract, since the
partition's clock pin now stays inside its die, and it builds the scan
enable tree by compact groups, rebuilt after the clock gate split (six
levels over 9,586 loads, one buffer at the root).

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-01, run 14
     - cluster-route-02
   * - Router violations
     - 0
     - 0
   * - Setup WNS at the finish report (ps)
     - +41.7
     - +27.5
   * - Global-route overflow, adjusted capacity
     - 93 gcell edges
     - 125 gcell edges, none over the real capacity
   * - ``clk_core`` insertion SS / FF, extracted (ps)
     - 517.3 / 375.7
     - 563.0 / 403.9
   * - ``clk_core`` skew SS / FF (ps)
     - 77 / 69
     - 52.0 / 49.2
   * - Latest partition pin SS / FF (ps)
     - 263
     - 248.9 / 180.6
   * - Clock gates, copies added by the split
     - not recorded
     - 80, 847

The clock figures come from ``clock-report-mdd_cluster`` on the final
database (extracted wires, arrivals midway between early and late, each
partition's sinks as its pin plus the view's clock tree path). The
insertion rose by 46 ps against run 14 because the fifth partition layout's
tree reaches its last SRAM clock pin later (310 ps at SS, partition-08);
the specification's split now gives 250 ps to the top and 310 ps to the
partition.

.. code-block:: text

   PASS clk_core,fast insertion 403.9 ps
   PASS clk_core,fast partition pin 180.6 ps
   PASS clk_core,fast skew 49.2 ps
   PASS clk_core,slow insertion 563.0 ps
   PASS clk_core,slow partition pin 248.9 ps
   PASS clk_core,slow skew 52.0 ps
   clock report: all clocks within budget

The sign-off of this layout is in ``runs/signoff-01.rst``. The flat figures
across both levels come from the own checks on the sign-off's netlists and
parasitics.
