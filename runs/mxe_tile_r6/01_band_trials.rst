Macro band of the six-row tile
==============================

At 13 height steps (112.32 um) a column of the full part's band, a B, an A
and a result bank with their halos and channel mouths, needs 117.48 um of
die against 112.32 um, so the six-row tile takes a band of three columns.
Two bands were taken through placement, global and detailed routing and the
ECO with the same netlist (the first six-row synthesis, 15,997 cells) and
settings. Only ``MXE_TILE_BAND`` differed, which picks a band of
``flow/mxe_tile/setup_r6.tcl``:

.. code-block:: sh

   make PART=r6 route-tile picture-tile
   MXE_TILE_BAND=result_pairs make PART=r6 PART_BUILD=build/r6_pairs route-tile picture-tile
   make PART=r6 band-figures
   make PART=r6 check-sram-slack CHECK_STAGE=final

The runs were made on the flow of commit 14f7a52, at 909 ps on the 1.1 GHz
constraints that the flow closes on. The distances are Manhattan, from the
mean place of a macro's signal pins to the mean place of a row's cells or of
a port group's pins, on the placed tile.

.. image:: band_trials.png
   :alt: The routed six-row tile with the band three_columns (left) and result_pairs (right)

Results
-------

==============================================  ==================  ==================
Figure                                          ``three_columns``   ``result_pairs``
==============================================  ==================  ==================
Setup at placement, 909 ps                      -8.9 ps             +1.3 ps
Gcell edges over the adjusted capacity          0                   42 (36 at first),
                                                                    all with free tracks
Routed wire                                     130,544 um          139,765 um
Hold buffers of the ECO                         55                  4
Setup and hold after the ECO, 909 ps            +32.2 ps, +12.0 ps  +34.7 ps, +12.1 ps
Least SRAM path slack, 909 ps                   144.3 ps            186.6 ps
                                                (B1 inputs)         (B0 inputs)
A banks to the rows                             38.6 to 70.9 um     9.9 to 52.3 um
B banks to the array                            34.6, 49.6 um       33.6, 40.4 um
Result banks to the ``st_`` pins                27.5, 51.2 um       54.7, 63.4 um
Result banks to the ``tout_`` pins              33.5, 29.0 um       60.7, 69.4 um
Placed utilization                              54.9%               (not checked)
==============================================  ==================  ==================

The placer again lays the rows as north-south stripes beside the band. In
``three_columns`` the B column stands between the A banks and the array, so
the A word crosses it to reach the rows, and the B banks' inputs keep the
least SRAM slack. In ``result_pairs`` the A banks face the rows across the
channel as in the full part, but the result banks sit at the far west edge,
60 um and more from the ``st_`` and ``tout_`` pins, and the store and tensor
results cross the whole tile. That costs 7% more wire and the 42 gcell edges
over their adjusted capacity in the middle of the array.

The band ``three_columns`` is kept. Both meet the flow's timing by the same
margin after repair, and both keep far more than the 60 ps that every SRAM
path needs.

Not checked
-----------

The floorplan check was run on ``three_columns`` only. Neither trial was
signed off. The sign-off of the kept band is in the release record.
