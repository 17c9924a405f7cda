rfh_top, run 5: a taller spine
==============================

Run 5 takes the top of run 4 from the floorplan to global routing with the spine 10.8 um taller
(``FLOOR_SPINE`` 122.85 um, die 518.40 x 248.13 um). Global routing ends with 76 tracks over adjusted
capacity and no edge short of tracks, where run 4 had 1,772 and 3.

Cause
-----

Of run 4's overflow, 1,733 tracks lay on horizontal edges over data columns 1 and 2 and in the strips above
and below the SRAM band. The header buses to the outer data columns cross the inner columns, where the
banks obstruct M1 to M4, so they run either on M6 over the banks or through the strips of 13 and 15 um
beside the band, of which the stub registers take 10 um each.

Changes
-------

- The spine grows by one M6 strap pitch (10.8 um), so the grid keeps its offsets. The band sits at
  y 82.08 um and the strips beside it are 19.4 and 21.3 um deep.
- For the repairs alone, the outputs that the partitions' ``clk_dec`` registers drive count from the
  partition's mean ``clk_dec`` arrival at the fast corner (148.5 ps, routed report of partition run 6, rebuild)
  after the ``clk_decK`` pins (``flow/rfh_top/repair.sdc``). The committed constraints are unchanged.

Results
-------

The columns below are the resource and demand of M6 and of all layers in tracks, the usage, the largest overflow of a
horizontal and of a vertical edge, and the tracks over adjusted capacity.

.. code-block:: text

   M6             1567798        594341           37.91%             1 /  0 / 66
   Total         10494248       2970243           28.30%             3 /  3 / 76

The router's last round left 76 tracks over capacity on 76 gcell edges, none of them short of tracks. The tightest
area, (158.5, 118.6) to (160.7, 120.8) um, stood at 123% of what detailed routing can fill, and 4.7% of the die was
above 100%.

The new placement put the payload arbitration's gates across the die. After the tree the worst setup
path runs from ``u_payload.g_port[5].u_stub.descriptor_valid`` through the round-robin arbiter of
``u_payload.u_prepare`` to ``u_payload.g_port[7].u_stub.hub_pay_req_ready`` (-346.3 ps at the slow
corner), with 1,298 um of wire between registers 136 um apart. The setup repair after placement and after
the tree took its steps back, since the miss was over 10% of the period, so the ends within
reach were not repaired either. The hold repair after the tree inserted 15,933 buffers (run 4: 7,115),
most of them on scan inputs.

.. list-table:: Runs 4 and 5
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - global routing, tracks over adjusted capacity
     - 1,772 (3 edges short)
     - 76 (none short)
   * - setup after the tree, slow corner (ps)
     - -140.9 (``core_`` outputs)
     - -346.3 (payload arbitration)
   * - hold buffers after the tree
     - 7,115
     - 15,933
   * - die (um)
     - 518.40 x 237.33
     - 518.40 x 248.13

Not done: detailed routing, GDS, the routed report and a sign-off run of the top. The setup figures above are those
of the tree's estimates.
