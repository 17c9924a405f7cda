rfh_top, run 16: tag-stack grid, setup margin, crosstalk repairs off
====================================================================

Run 16 carries the new grid of the tag stack (tag banks at a 10.8 um pitch, M7 and M8 straps twice as dense),
sets the router's crosstalk repairs off in the database, aims the repairs after the tree 40 ps above the setup
limit and moves clock gates whose registers the tree reaches late to earlier tree nets. A first try stopped in the
ECO with 171 ends short of hold, because the hold repair after the tree had run out of its default share of
buffers.
The hook now repairs hold once more with twice the share, and run 16 is the second try, from the tree
on (commit cd06783's flow files).

The denser M7 cost routing nothing. Global routing ended with 178 tracks over capacity on 172 edges, one of them
short of tracks, and detailed routing and the ECO with no violation. With the crosstalk part off, the ECO's slew
repair put in 3 buffers (run 15: 1,508), and setup held from routing to the end.

.. code-block:: text

   worst slack max -7.75           (ECO, extracted, before its repairs)
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   eco: 47 hold buffers
   routed: func slow setup wns 4.0 ps tns 0.0 ps, hold wns 22.6 ps tns 0.0 ps
   routed: func fast setup wns 181.4 ps tns 0.0 ps, hold wns -9.2 ps tns -62.7 ps
   routed: shift fast setup wns 735.5 ps tns 0.0 ps, hold wns -159.5 ps tns -60306.3 ps
   routed: func slow clk_fab top registers: 17076, insertion mean 577.3 ps (557.9 to 624.5), skew 66.5 ps
   routed: 19376 hold buffers, 1575.7 um2, 12.45% of the cell area
   routed: hold buffers by chain: 2 at SRAM inputs, 0 behind SRAM outputs, 12602 at scan inputs, 5258 at partition pins and ports, 1514 others

Two faults of the flow showed here. The shift constraints give each ``clk_decK`` port the arrival of its
partition's ``scan_clk`` pin, and a session that loads both corners took the slow corner's arrival for both. At FF
the core inputs' hold in shift mode then looked 159 ps short. Timed at FF alone, they miss by 11 ps. The repair
after the tree chased the larger figure and put 5,258 hold buffers at partition pins and ports, which took the hold
buffers over their 10% limit. Run 17 takes the fast corner's arrivals in such sessions. Moving late clock gates
did not narrow the routed tree: the skew of the top's registers was 66.5 ps at SS (run 15: 61.2 ps), and run 17
leaves the gates where the tree builder put them.

The whole sign-off run of this layout was started and stopped after its structural, bench, coverage, gate
simulation and crossing checks had passed, once the routed report had shown the shift-mode hold at FF.
