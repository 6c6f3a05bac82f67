.. Generated from the LEF abstract by "make pins-doc" (flow/pin_table.py doc). Edit the script, not this file.

Pin placement
-------------

The ``defrag`` abstract is 299.700 by 59.940 um. It has 1,318 signal pins on its outline and the
supply pins on M9.

Signal pins are single rectangles at the edge, 0.024 um along it and 0.084 um deep on M4 and M5.

Positions are pin centres in um from the lower-left corner of the block, x on the north and south
edges and y on the west and east edges. Bits of a bus that lie in order at one pitch on one layer
share a row. The range is written in its order along the edge (``dm_data[0:63]`` has bit 0 at the
west end).

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Pins
     - Layer
     - Position (um)
     - Pitch (um)
   * - ``dm_data[0:63]``
     - M5
     - 29.772 to 35.820
     - 0.096
   * - ``dm_data[128:191]``
     - M5
     - 62.508 to 68.556
     - 0.096
   * - ``dm_data[256:319]``
     - M5
     - 77.100 to 83.148
     - 0.096
   * - ``dm_data[384:447]``
     - M5
     - 109.644 to 115.692
     - 0.096
   * - ``dm_valid[0]``
     - M5
     - 140.844
     -
   * - ``dm_slot[0:6]``
     - M5
     - 140.940 to 141.516
     - 0.096
   * - ``dm_mfp[0:11]``
     - M5
     - 141.612 to 142.668
     - 0.096
   * - ``dm_valid[1]``
     - M5
     - 142.764
     -
   * - ``dm_slot[7:13]``
     - M5
     - 142.860 to 143.436
     - 0.096
   * - ``dm_mfp[12:23]``
     - M5
     - 143.532 to 144.588
     - 0.096
   * - ``dm_valid[2]``
     - M5
     - 144.684
     -
   * - ``dm_slot[14:20]``
     - M5
     - 144.780 to 145.356
     - 0.096
   * - ``dm_mfp[24:35]``
     - M5
     - 145.452 to 146.508
     - 0.096
   * - ``dm_valid[3]``
     - M5
     - 146.604
     -
   * - ``dm_slot[21:27]``
     - M5
     - 146.700 to 147.276
     - 0.096
   * - ``dm_mfp[36:47]``
     - M5
     - 147.372 to 148.428
     - 0.096
   * - ``core_clk``
     - M5
     - 149.868
     -
   * - ``dm_data[448:511]``
     - M5
     - 183.948 to 189.996
     - 0.096
   * - ``dm_data[320:383]``
     - M5
     - 216.684 to 222.732
     - 0.096
   * - ``dm_data[192:255]``
     - M5
     - 231.180 to 237.228
     - 0.096
   * - ``dm_data[64:127]``
     - M5
     - 263.820 to 269.868
     - 0.096

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Pins
     - Layer
     - Position (um)
     - Pitch (um)
   * - ``fab_data[0:63]``
     - M5
     - 27.564 to 33.612
     - 0.096
   * - ``fab_data[128:191]``
     - M5
     - 62.508 to 68.556
     - 0.096
   * - ``fab_data[256:319]``
     - M5
     - 74.796 to 80.844
     - 0.096
   * - ``fab_data[384:447]``
     - M5
     - 109.644 to 115.692
     - 0.096
   * - ``fab_valid[0]``
     - M5
     - 125.292
     -
   * - ``fab_slot[0:6]``
     - M5
     - 125.388 to 125.964
     - 0.096
   * - ``fab_mfp[0:11]``
     - M5
     - 126.060 to 127.116
     - 0.096
   * - ``fab_valid[1]``
     - M5
     - 127.212
     -
   * - ``fab_slot[7:13]``
     - M5
     - 127.308 to 127.884
     - 0.096
   * - ``fab_mfp[12:23]``
     - M5
     - 127.980 to 129.036
     - 0.096
   * - ``fab_valid[2]``
     - M5
     - 129.132
     -
   * - ``fab_slot[14:20]``
     - M5
     - 129.228 to 129.804
     - 0.096
   * - ``fab_mfp[24:35]``
     - M5
     - 129.900 to 130.956
     - 0.096
   * - ``fab_valid[3]``
     - M5
     - 131.052
     -
   * - ``fab_slot[21:27]``
     - M5
     - 131.148 to 131.724
     - 0.096
   * - ``fab_mfp[36:47]``
     - M5
     - 131.820 to 132.876
     - 0.096
   * - ``fab_data[448:511]``
     - M5
     - 183.948 to 189.996
     - 0.096
   * - ``fab_data[320:383]``
     - M5
     - 218.892 to 224.940
     - 0.096
   * - ``fab_data[192:255]``
     - M5
     - 231.180 to 237.228
     - 0.096
   * - ``fab_data[64:127]``
     - M5
     - 266.028 to 272.076
     - 0.096

.. list-table:: West edge, south to north
   :header-rows: 1

   * - Pins
     - Layer
     - Position (um)
     - Pitch (um)
   * - ``hsel``
     - M4
     - 38.028
     -
   * - ``haddr[0:11]``
     - M4
     - 38.124 to 39.180
     - 0.096
   * - ``htrans[0:1]``
     - M4
     - 39.276 to 39.372
     - 0.096
   * - ``hwrite``
     - M4
     - 39.468
     -
   * - ``hsize[0:2]``
     - M4
     - 39.564 to 39.756
     - 0.096
   * - ``hburst[0:2]``
     - M4
     - 39.852 to 40.044
     - 0.096
   * - ``hprot[0:3]``
     - M4
     - 40.140 to 40.428
     - 0.096
   * - ``hmastlock``
     - M4
     - 40.524
     -
   * - ``hready``
     - M4
     - 40.620
     -
   * - ``hwdata[0:31]``
     - M4
     - 40.716 to 43.692
     - 0.096
   * - ``hrdata[0:31]``
     - M4
     - 43.788 to 46.764
     - 0.096
   * - ``hreadyout``
     - M4
     - 46.860
     -
   * - ``hresp``
     - M4
     - 46.956
     -
   * - ``irq``
     - M4
     - 47.052
     -
   * - ``core_rst_n``
     - M4
     - 47.148
     -
   * - ``hresetn``
     - M4
     - 47.244
     -
   * - ``hclk``
     - M4
     - 47.340
     -
   * - ``scan_in[0:15]``
     - M4
     - 47.436 to 48.876
     - 0.096
   * - ``scan_out[0:15]``
     - M4
     - 48.972 to 50.412
     - 0.096
   * - ``scan_en``
     - M4
     - 50.508
     -
   * - ``test_mode``
     - M4
     - 50.604
     -
   * - ``tclk``
     - M4
     - 50.700
     -

The east edge has no pins.

The chip grid must connect to the supply pins where its own straps cross them. Each row below is one
set of equal straps.

.. list-table:: Supply pins
   :header-rows: 1

   * - Pin
     - Layer
     - Orientation
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres (um)
     - Extent (um)
   * - ``VDD``
     - M9
     - vertical
     - 25
     - 1.600
     - 12.000
     - x = 10.280 to 298.280
     - y = 1.071 to 58.329
   * - ``VSS``
     - M9
     - vertical
     - 25
     - 1.600
     - 12.000
     - x = 7.080 to 295.080
     - y = 1.071 to 58.329
