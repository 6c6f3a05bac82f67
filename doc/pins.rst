.. Generated from the LEF abstract by "make pins-doc" (flow/pin_table.py doc). Edit the script, not this file.

Pin placement
-------------

The ``defrag`` abstract is 299.700 by 59.940 um. It has 1,318 signal pins on its outline and the
supply pins on M9.

Signal pins are single rectangles at the edge, 0.024 um along it and 0.084 um deep on M4 and M5, and
0.032 um along it and 0.069 um deep on M6.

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
     - 141.036
     -
   * - ``dm_slot[0:6]``
     - M5
     - 141.132 to 141.708
     - 0.096
   * - ``dm_mfp[0:11]``
     - M5
     - 141.804 to 142.860
     - 0.096
   * - ``dm_valid[1]``
     - M5
     - 142.956
     -
   * - ``dm_slot[7:13]``
     - M5
     - 143.052 to 143.628
     - 0.096
   * - ``dm_mfp[12:23]``
     - M5
     - 143.724 to 144.780
     - 0.096
   * - ``dm_valid[2]``
     - M5
     - 144.876
     -
   * - ``dm_slot[14:20]``
     - M5
     - 144.972 to 145.548
     - 0.096
   * - ``dm_mfp[24:35]``
     - M5
     - 145.644 to 146.700
     - 0.096
   * - ``dm_valid[3]``
     - M5
     - 146.796
     -
   * - ``dm_slot[21:27]``
     - M5
     - 146.892 to 147.468
     - 0.096
   * - ``dm_mfp[36:47]``
     - M5
     - 147.564 to 148.620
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
     - 124.428
     -
   * - ``fab_slot[0:6]``
     - M5
     - 124.524 to 125.100
     - 0.096
   * - ``fab_mfp[0:11]``
     - M5
     - 125.196 to 126.252
     - 0.096
   * - ``fab_valid[1]``
     - M5
     - 126.348
     -
   * - ``fab_slot[7:13]``
     - M5
     - 126.444 to 127.020
     - 0.096
   * - ``fab_mfp[12:23]``
     - M5
     - 127.116 to 128.172
     - 0.096
   * - ``fab_valid[2]``
     - M5
     - 128.268
     -
   * - ``fab_slot[14:20]``
     - M5
     - 128.364 to 128.940
     - 0.096
   * - ``fab_mfp[24:35]``
     - M5
     - 129.036 to 130.092
     - 0.096
   * - ``fab_valid[3]``
     - M5
     - 130.188
     -
   * - ``fab_slot[21:27]``
     - M5
     - 130.284 to 130.860
     - 0.096
   * - ``fab_mfp[36:47]``
     - M5
     - 130.956 to 132.012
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
   * - ``scan_in[9:7]``
     - M4
     - 0.780 to 0.972
     - 0.096
   * - ``scan_in[6]``
     - M6
     - 1.040
     -
   * - ``scan_in[5:4]``
     - M4
     - 1.068 to 1.164
     - 0.096
   * - ``scan_in[3]``
     - M6
     - 1.168
     -
   * - ``scan_in[2]``
     - M4
     - 1.260
     -
   * - ``scan_in[1]``
     - M6
     - 1.296
     -
   * - ``scan_in[15]``
     - M4
     - 1.356
     -
   * - ``scan_in[14]``
     - M6
     - 1.424
     -
   * - ``scan_in[13:12]``
     - M4
     - 1.452 to 1.548
     - 0.096
   * - ``scan_out[0]``
     - M6
     - 1.552
     -
   * - ``scan_out[8]``
     - M4
     - 1.644
     -
   * - ``scan_out[6]``
     - M6
     - 1.680
     -
   * - ``scan_out[3]``
     - M4
     - 1.740
     -
   * - ``scan_out[12]``
     - M6
     - 1.808
     -
   * - ``scan_out[5]``
     - M4
     - 1.836
     -
   * - ``scan_in[11]``
     - M4
     - 1.932
     -
   * - ``scan_out[14]``
     - M6
     - 1.936
     -
   * - ``scan_in[10]``
     - M4
     - 2.028
     -
   * - ``scan_in[0]``
     - M6
     - 2.064
     -
   * - ``hwdata[31]``
     - M4
     - 2.124
     -
   * - ``scan_out[1]``
     - M6
     - 2.320
     -
   * - ``scan_out[7]``
     - M6
     - 2.448
     -
   * - ``scan_out[9]``
     - M4
     - 2.508
     -
   * - ``scan_out[10]``
     - M6
     - 2.576
     -
   * - ``scan_out[2]``
     - M4
     - 2.604
     -
   * - ``scan_out[11]``
     - M4
     - 2.700
     -
   * - ``scan_out[15]``
     - M6
     - 2.704
     -
   * - ``scan_out[13]``
     - M4
     - 2.796
     -
   * - ``scan_out[4]``
     - M6
     - 2.832
     -
   * - ``hrdata[19]``
     - M4
     - 16.908
     -
   * - ``hrdata[23]``
     - M6
     - 16.912
     -
   * - ``hrdata[15]``
     - M4
     - 17.004
     -
   * - ``hrdata[20]``
     - M6
     - 17.040
     -
   * - ``hrdata[16]``
     - M4
     - 17.100
     -
   * - ``hrdata[27]``
     - M4
     - 17.484
     -
   * - ``hrdata[24]``
     - M4
     - 17.772
     -
   * - ``hrdata[21]``
     - M4
     - 17.964
     -
   * - ``hrdata[29]``
     - M4
     - 18.540
     -
   * - ``hrdata[28]``
     - M6
     - 18.576
     -
   * - ``hrdata[31]``
     - M4
     - 19.116
     -
   * - ``hrdata[14]``
     - M4
     - 19.788
     -
   * - ``hrdata[22]``
     - M4
     - 19.884
     -
   * - ``hrdata[26]``
     - M6
     - 20.112
     -
   * - ``hrdata[17]``
     - M4
     - 20.556
     -
   * - ``hrdata[25]``
     - M6
     - 20.624
     -
   * - ``hrdata[30]``
     - M4
     - 21.036
     -
   * - ``hrdata[7]``
     - M4
     - 21.324
     -
   * - ``hrdata[9]``
     - M6
     - 22.032
     -
   * - ``hrdata[13]``
     - M6
     - 22.288
     -
   * - ``hrdata[11]``
     - M4
     - 23.052
     -
   * - ``scan_en``
     - M4
     - 24.012
     -
   * - ``hrdata[8]``
     - M4
     - 36.972
     -
   * - ``hwdata[7]``
     - M4
     - 37.164
     -
   * - ``hrdata[18]``
     - M4
     - 37.356
     -
   * - ``hrdata[12]``
     - M6
     - 37.904
     -
   * - ``hrdata[10]``
     - M4
     - 37.932
     -
   * - ``haddr[8]``
     - M4
     - 38.124
     -
   * - ``haddr[9]``
     - M6
     - 38.160
     -
   * - ``haddr[10]``
     - M4
     - 38.220
     -
   * - ``haddr[11]``
     - M6
     - 38.288
     -
   * - ``haddr[5]``
     - M4
     - 38.604
     -
   * - ``hwdata[9:8]``
     - M4
     - 38.700 to 38.796
     - 0.096
   * - ``haddr[7]``
     - M4
     - 38.892
     -
   * - ``haddr[4]``
     - M4
     - 38.988
     -
   * - ``haddr[6]``
     - M4
     - 39.084
     -
   * - ``hrdata[0]``
     - M6
     - 40.592
     -
   * - ``hrdata[1]``
     - M4
     - 40.620
     -
   * - ``haddr[3]``
     - M6
     - 40.848
     -
   * - ``haddr[2]``
     - M4
     - 40.908
     -
   * - ``hwrite``
     - M6
     - 41.744
     -
   * - ``hrdata[2]``
     - M4
     - 42.252
     -
   * - ``hrdata[3]``
     - M6
     - 42.256
     -
   * - ``hrdata[4]``
     - M4
     - 42.348
     -
   * - ``hrdata[5]``
     - M6
     - 42.384
     -
   * - ``hrdata[6]``
     - M4
     - 42.444
     -
   * - ``htrans[1]``
     - M4
     - 42.636
     -
   * - ``hsel``
     - M6
     - 42.640
     -
   * - ``hready``
     - M4
     - 42.732
     -
   * - ``hresp``
     - M4
     - 42.828
     -
   * - ``hreadyout``
     - M6
     - 42.896
     -
   * - ``hwdata[2]``
     - M4
     - 43.020
     -
   * - ``haddr[1]``
     - M6
     - 43.408
     -
   * - ``haddr[0]``
     - M4
     - 43.500
     -
   * - ``hsize[0]``
     - M6
     - 43.536
     -
   * - ``hsize[2]``
     - M4
     - 43.596
     -
   * - ``hsize[1]``
     - M6
     - 43.664
     -
   * - ``hwdata[1]``
     - M4
     - 43.788
     -
   * - ``hwdata[0]``
     - M6
     - 44.048
     -
   * - ``irq``
     - M4
     - 44.268
     -
   * - ``hwdata[3]``
     - M4
     - 44.748
     -
   * - ``hwdata[4]``
     - M6
     - 44.944
     -
   * - ``hwdata[5]``
     - M4
     - 45.324
     -
   * - ``hwdata[6]``
     - M6
     - 45.328
     -
   * - ``hresetn``
     - M4
     - 46.188
     -
   * - ``core_rst_n``
     - M4
     - 46.284
     -
   * - ``hclk``
     - M6
     - 47.504
     -
   * - ``test_mode``
     - M4
     - 47.532
     -
   * - ``tclk``
     - M4
     - 47.628
     -
   * - ``hwdata[11:12]``
     - M4
     - 48.108 to 49.548
     - 1.440
   * - ``hwdata[14]``
     - M6
     - 50.832
     -
   * - ``hwdata[10]``
     - M4
     - 50.892
     -
   * - ``hwdata[13]``
     - M6
     - 50.960
     -
   * - ``hwdata[19]``
     - M6
     - 51.088
     -
   * - ``hwdata[20]``
     - M4
     - 51.660
     -
   * - ``hwdata[16]``
     - M6
     - 51.728
     -
   * - ``hwdata[23]``
     - M4
     - 51.756
     -
   * - ``hwdata[18]``
     - M4
     - 51.948
     -
   * - ``hwdata[17]``
     - M6
     - 52.368
     -
   * - ``hwdata[27]``
     - M4
     - 52.620
     -
   * - ``hwdata[15]``
     - M6
     - 52.624
     -
   * - ``hwdata[22]``
     - M4
     - 52.716
     -
   * - ``hwdata[21]``
     - M6
     - 52.752
     -
   * - ``hwdata[25]``
     - M4
     - 52.812
     -
   * - ``hwdata[24]``
     - M6
     - 52.880
     -
   * - ``hwdata[26]``
     - M4
     - 52.908
     -
   * - ``hwdata[30]``
     - M4
     - 58.476
     -
   * - ``hwdata[29]``
     - M6
     - 58.512
     -
   * - ``hwdata[28]``
     - M4
     - 58.572
     -
   * - ``htrans[0]``
     - M6
     - 58.640
     -
   * - ``hprot[3:2]``
     - M4
     - 58.668 to 58.764
     - 0.096
   * - ``hprot[1]``
     - M6
     - 58.768
     -
   * - ``hprot[0]``
     - M4
     - 58.860
     -
   * - ``hmastlock``
     - M6
     - 58.896
     -
   * - ``hburst[2:0]``
     - M4
     - 58.956 to 59.148
     - 0.096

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
