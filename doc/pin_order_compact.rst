Pin order of nyeri_tse_compact
==============================

Written by scripts/pin_order.py from the routed DEF. The die is 229.824 x 153.216 um.
West and east pins are listed from south to north, north and south pins
from west to east. Positions are pin centres in um from the die's
lower left corner.

West edge (34 pins)
-------------------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - layer
     - x
     - y
   * - ``west_valid``
     - input
     - M4
     - 0.042
     - 28.206
   * - ``west_last``
     - input
     - M4
     - 0.042
     - 28.590
   * - ``west_data[0]``
     - input
     - M4
     - 0.042
     - 28.974
   * - ``west_data[1]``
     - input
     - M4
     - 0.042
     - 29.358
   * - ``west_data[2]``
     - input
     - M4
     - 0.042
     - 29.742
   * - ``west_data[3]``
     - input
     - M4
     - 0.042
     - 30.126
   * - ``west_data[4]``
     - input
     - M4
     - 0.042
     - 30.510
   * - ``west_data[5]``
     - input
     - M4
     - 0.042
     - 30.894
   * - ``west_data[6]``
     - input
     - M4
     - 0.042
     - 31.278
   * - ``west_data[7]``
     - input
     - M4
     - 0.042
     - 31.662
   * - ``west_data[8]``
     - input
     - M4
     - 0.042
     - 32.046
   * - ``west_data[9]``
     - input
     - M4
     - 0.042
     - 32.430
   * - ``west_data[10]``
     - input
     - M4
     - 0.042
     - 32.814
   * - ``west_data[11]``
     - input
     - M4
     - 0.042
     - 33.198
   * - ``west_data[12]``
     - input
     - M4
     - 0.042
     - 33.582
   * - ``west_data[13]``
     - input
     - M4
     - 0.042
     - 33.966
   * - ``west_data[14]``
     - input
     - M4
     - 0.042
     - 34.350
   * - ``west_data[15]``
     - input
     - M4
     - 0.042
     - 34.734
   * - ``west_data[16]``
     - input
     - M4
     - 0.042
     - 35.118
   * - ``west_data[17]``
     - input
     - M4
     - 0.042
     - 35.502
   * - ``west_data[18]``
     - input
     - M4
     - 0.042
     - 35.886
   * - ``west_data[19]``
     - input
     - M4
     - 0.042
     - 36.270
   * - ``west_data[20]``
     - input
     - M4
     - 0.042
     - 36.654
   * - ``west_data[21]``
     - input
     - M4
     - 0.042
     - 37.038
   * - ``west_data[22]``
     - input
     - M4
     - 0.042
     - 37.422
   * - ``west_data[23]``
     - input
     - M4
     - 0.042
     - 37.806
   * - ``west_data[24]``
     - input
     - M4
     - 0.042
     - 38.190
   * - ``west_data[25]``
     - input
     - M4
     - 0.042
     - 38.574
   * - ``west_data[26]``
     - input
     - M4
     - 0.042
     - 38.958
   * - ``west_data[27]``
     - input
     - M4
     - 0.042
     - 39.342
   * - ``west_data[28]``
     - input
     - M4
     - 0.042
     - 39.726
   * - ``west_data[29]``
     - input
     - M4
     - 0.042
     - 40.110
   * - ``west_data[30]``
     - input
     - M4
     - 0.042
     - 40.494
   * - ``west_data[31]``
     - input
     - M4
     - 0.042
     - 40.878

North edge (84 pins)
--------------------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - layer
     - x
     - y
   * - ``reg_wdata[0]``
     - input
     - M5
     - 108.924
     - 153.174
   * - ``reg_wdata[1]``
     - input
     - M5
     - 109.068
     - 153.174
   * - ``reg_wdata[2]``
     - input
     - M5
     - 109.212
     - 153.174
   * - ``reg_wdata[3]``
     - input
     - M5
     - 109.356
     - 153.174
   * - ``reg_wdata[4]``
     - input
     - M5
     - 109.500
     - 153.174
   * - ``reg_wdata[5]``
     - input
     - M5
     - 109.644
     - 153.174
   * - ``reg_wdata[6]``
     - input
     - M5
     - 109.788
     - 153.174
   * - ``reg_wdata[7]``
     - input
     - M5
     - 109.932
     - 153.174
   * - ``reg_wdata[8]``
     - input
     - M5
     - 110.076
     - 153.174
   * - ``reg_wdata[9]``
     - input
     - M5
     - 110.220
     - 153.174
   * - ``reg_wdata[10]``
     - input
     - M5
     - 110.364
     - 153.174
   * - ``reg_wdata[11]``
     - input
     - M5
     - 110.508
     - 153.174
   * - ``reg_wdata[12]``
     - input
     - M5
     - 110.652
     - 153.174
   * - ``reg_wdata[13]``
     - input
     - M5
     - 110.796
     - 153.174
   * - ``reg_wdata[14]``
     - input
     - M5
     - 110.940
     - 153.174
   * - ``reg_wdata[15]``
     - input
     - M5
     - 111.084
     - 153.174
   * - ``reg_wdata[16]``
     - input
     - M5
     - 111.228
     - 153.174
   * - ``reg_wdata[17]``
     - input
     - M5
     - 111.372
     - 153.174
   * - ``reg_wdata[18]``
     - input
     - M5
     - 111.516
     - 153.174
   * - ``reg_wdata[19]``
     - input
     - M5
     - 111.660
     - 153.174
   * - ``reg_wdata[20]``
     - input
     - M5
     - 111.804
     - 153.174
   * - ``reg_wdata[21]``
     - input
     - M5
     - 111.948
     - 153.174
   * - ``reg_wdata[22]``
     - input
     - M5
     - 112.092
     - 153.174
   * - ``reg_wdata[23]``
     - input
     - M5
     - 112.236
     - 153.174
   * - ``reg_wdata[24]``
     - input
     - M5
     - 112.380
     - 153.174
   * - ``reg_wdata[25]``
     - input
     - M5
     - 112.524
     - 153.174
   * - ``reg_wdata[26]``
     - input
     - M5
     - 112.668
     - 153.174
   * - ``reg_wdata[27]``
     - input
     - M5
     - 112.812
     - 153.174
   * - ``reg_wdata[28]``
     - input
     - M5
     - 112.956
     - 153.174
   * - ``reg_wdata[29]``
     - input
     - M5
     - 113.100
     - 153.174
   * - ``reg_wdata[30]``
     - input
     - M5
     - 113.244
     - 153.174
   * - ``reg_wdata[31]``
     - input
     - M5
     - 113.388
     - 153.174
   * - ``reg_addr[0]``
     - input
     - M5
     - 113.532
     - 153.174
   * - ``reg_addr[1]``
     - input
     - M5
     - 113.676
     - 153.174
   * - ``reg_addr[2]``
     - input
     - M5
     - 113.820
     - 153.174
   * - ``reg_addr[3]``
     - input
     - M5
     - 113.964
     - 153.174
   * - ``reg_addr[4]``
     - input
     - M5
     - 114.108
     - 153.174
   * - ``reg_addr[5]``
     - input
     - M5
     - 114.252
     - 153.174
   * - ``reg_addr[6]``
     - input
     - M5
     - 114.396
     - 153.174
   * - ``reg_addr[7]``
     - input
     - M5
     - 114.540
     - 153.174
   * - ``reg_addr[8]``
     - input
     - M5
     - 114.684
     - 153.174
   * - ``reg_addr[9]``
     - input
     - M5
     - 114.828
     - 153.174
   * - ``reg_addr[10]``
     - input
     - M5
     - 114.972
     - 153.174
   * - ``reg_addr[11]``
     - input
     - M5
     - 115.116
     - 153.174
   * - ``reg_addr[12]``
     - input
     - M5
     - 115.260
     - 153.174
   * - ``reg_addr[13]``
     - input
     - M5
     - 115.404
     - 153.174
   * - ``reg_we``
     - input
     - M5
     - 115.548
     - 153.174
   * - ``reg_req``
     - input
     - M5
     - 115.692
     - 153.174
   * - ``ctrl_rst_n``
     - input
     - M5
     - 115.836
     - 153.174
   * - ``ctrl_clk``
     - input
     - M5
     - 115.980
     - 153.174
   * - ``reg_ack``
     - output
     - M5
     - 116.124
     - 153.174
   * - ``reg_irq``
     - output
     - M5
     - 116.268
     - 153.174
   * - ``reg_rdata[0]``
     - output
     - M5
     - 116.412
     - 153.174
   * - ``reg_rdata[1]``
     - output
     - M5
     - 116.556
     - 153.174
   * - ``reg_rdata[2]``
     - output
     - M5
     - 116.700
     - 153.174
   * - ``reg_rdata[3]``
     - output
     - M5
     - 116.844
     - 153.174
   * - ``reg_rdata[4]``
     - output
     - M5
     - 116.988
     - 153.174
   * - ``reg_rdata[5]``
     - output
     - M5
     - 117.132
     - 153.174
   * - ``reg_rdata[6]``
     - output
     - M5
     - 117.276
     - 153.174
   * - ``reg_rdata[7]``
     - output
     - M5
     - 117.420
     - 153.174
   * - ``reg_rdata[8]``
     - output
     - M5
     - 117.564
     - 153.174
   * - ``reg_rdata[9]``
     - output
     - M5
     - 117.708
     - 153.174
   * - ``reg_rdata[10]``
     - output
     - M5
     - 117.852
     - 153.174
   * - ``reg_rdata[11]``
     - output
     - M5
     - 117.996
     - 153.174
   * - ``reg_rdata[12]``
     - output
     - M5
     - 118.140
     - 153.174
   * - ``reg_rdata[13]``
     - output
     - M5
     - 118.284
     - 153.174
   * - ``reg_rdata[14]``
     - output
     - M5
     - 118.428
     - 153.174
   * - ``reg_rdata[15]``
     - output
     - M5
     - 118.572
     - 153.174
   * - ``reg_rdata[16]``
     - output
     - M5
     - 118.716
     - 153.174
   * - ``reg_rdata[17]``
     - output
     - M5
     - 118.860
     - 153.174
   * - ``reg_rdata[18]``
     - output
     - M5
     - 119.004
     - 153.174
   * - ``reg_rdata[19]``
     - output
     - M5
     - 119.148
     - 153.174
   * - ``reg_rdata[20]``
     - output
     - M5
     - 119.292
     - 153.174
   * - ``reg_rdata[21]``
     - output
     - M5
     - 119.436
     - 153.174
   * - ``reg_rdata[22]``
     - output
     - M5
     - 119.580
     - 153.174
   * - ``reg_rdata[23]``
     - output
     - M5
     - 119.724
     - 153.174
   * - ``reg_rdata[24]``
     - output
     - M5
     - 119.868
     - 153.174
   * - ``reg_rdata[25]``
     - output
     - M5
     - 120.012
     - 153.174
   * - ``reg_rdata[26]``
     - output
     - M5
     - 120.156
     - 153.174
   * - ``reg_rdata[27]``
     - output
     - M5
     - 120.300
     - 153.174
   * - ``reg_rdata[28]``
     - output
     - M5
     - 120.444
     - 153.174
   * - ``reg_rdata[29]``
     - output
     - M5
     - 120.588
     - 153.174
   * - ``reg_rdata[30]``
     - output
     - M5
     - 120.732
     - 153.174
   * - ``reg_rdata[31]``
     - output
     - M5
     - 120.876
     - 153.174

East edge (34 pins)
-------------------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - layer
     - x
     - y
   * - ``east_valid``
     - output
     - M4
     - 229.782
     - 28.206
   * - ``east_last``
     - output
     - M4
     - 229.782
     - 28.590
   * - ``east_data[0]``
     - output
     - M4
     - 229.782
     - 28.974
   * - ``east_data[1]``
     - output
     - M4
     - 229.782
     - 29.358
   * - ``east_data[2]``
     - output
     - M4
     - 229.782
     - 29.742
   * - ``east_data[3]``
     - output
     - M4
     - 229.782
     - 30.126
   * - ``east_data[4]``
     - output
     - M4
     - 229.782
     - 30.510
   * - ``east_data[5]``
     - output
     - M4
     - 229.782
     - 30.894
   * - ``east_data[6]``
     - output
     - M4
     - 229.782
     - 31.278
   * - ``east_data[7]``
     - output
     - M4
     - 229.782
     - 31.662
   * - ``east_data[8]``
     - output
     - M4
     - 229.782
     - 32.046
   * - ``east_data[9]``
     - output
     - M4
     - 229.782
     - 32.430
   * - ``east_data[10]``
     - output
     - M4
     - 229.782
     - 32.814
   * - ``east_data[11]``
     - output
     - M4
     - 229.782
     - 33.198
   * - ``east_data[12]``
     - output
     - M4
     - 229.782
     - 33.582
   * - ``east_data[13]``
     - output
     - M4
     - 229.782
     - 33.966
   * - ``east_data[14]``
     - output
     - M4
     - 229.782
     - 34.350
   * - ``east_data[15]``
     - output
     - M4
     - 229.782
     - 34.734
   * - ``east_data[16]``
     - output
     - M4
     - 229.782
     - 35.118
   * - ``east_data[17]``
     - output
     - M4
     - 229.782
     - 35.502
   * - ``east_data[18]``
     - output
     - M4
     - 229.782
     - 35.886
   * - ``east_data[19]``
     - output
     - M4
     - 229.782
     - 36.270
   * - ``east_data[20]``
     - output
     - M4
     - 229.782
     - 36.654
   * - ``east_data[21]``
     - output
     - M4
     - 229.782
     - 37.038
   * - ``east_data[22]``
     - output
     - M4
     - 229.782
     - 37.422
   * - ``east_data[23]``
     - output
     - M4
     - 229.782
     - 37.806
   * - ``east_data[24]``
     - output
     - M4
     - 229.782
     - 38.190
   * - ``east_data[25]``
     - output
     - M4
     - 229.782
     - 38.574
   * - ``east_data[26]``
     - output
     - M4
     - 229.782
     - 38.958
   * - ``east_data[27]``
     - output
     - M4
     - 229.782
     - 39.342
   * - ``east_data[28]``
     - output
     - M4
     - 229.782
     - 39.726
   * - ``east_data[29]``
     - output
     - M4
     - 229.782
     - 40.110
   * - ``east_data[30]``
     - output
     - M4
     - 229.782
     - 40.494
   * - ``east_data[31]``
     - output
     - M4
     - 229.782
     - 40.878

South edge (55 pins)
--------------------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - layer
     - x
     - y
   * - ``clk``
     - input
     - M5
     - 1.980
     - 0.042
   * - ``rst_n``
     - input
     - M5
     - 2.268
     - 0.042
   * - ``test_mode``
     - input
     - M5
     - 89.484
     - 0.042
   * - ``scan_en``
     - input
     - M5
     - 89.772
     - 0.042
   * - ``scan_in[0]``
     - input
     - M5
     - 90.060
     - 0.042
   * - ``scan_out[0]``
     - output
     - M5
     - 90.348
     - 0.042
   * - ``scan_in[1]``
     - input
     - M5
     - 90.636
     - 0.042
   * - ``scan_out[1]``
     - output
     - M5
     - 90.924
     - 0.042
   * - ``scan_in[2]``
     - input
     - M5
     - 91.212
     - 0.042
   * - ``scan_out[2]``
     - output
     - M5
     - 91.500
     - 0.042
   * - ``scan_in[3]``
     - input
     - M5
     - 91.788
     - 0.042
   * - ``scan_out[3]``
     - output
     - M5
     - 92.076
     - 0.042
   * - ``scan_in[4]``
     - input
     - M5
     - 92.364
     - 0.042
   * - ``scan_out[4]``
     - output
     - M5
     - 92.652
     - 0.042
   * - ``scan_in[5]``
     - input
     - M5
     - 92.940
     - 0.042
   * - ``scan_out[5]``
     - output
     - M5
     - 93.228
     - 0.042
   * - ``scan_in[6]``
     - input
     - M5
     - 93.516
     - 0.042
   * - ``scan_out[6]``
     - output
     - M5
     - 93.804
     - 0.042
   * - ``scan_in[7]``
     - input
     - M5
     - 94.092
     - 0.042
   * - ``scan_out[7]``
     - output
     - M5
     - 94.380
     - 0.042
   * - ``south_ready``
     - input
     - M5
     - 137.580
     - 0.042
   * - ``south_valid``
     - output
     - M5
     - 137.868
     - 0.042
   * - ``south_last``
     - output
     - M5
     - 138.156
     - 0.042
   * - ``south_data[0]``
     - output
     - M5
     - 138.444
     - 0.042
   * - ``south_data[1]``
     - output
     - M5
     - 138.732
     - 0.042
   * - ``south_data[2]``
     - output
     - M5
     - 139.020
     - 0.042
   * - ``south_data[3]``
     - output
     - M5
     - 139.308
     - 0.042
   * - ``south_data[4]``
     - output
     - M5
     - 139.596
     - 0.042
   * - ``south_data[5]``
     - output
     - M5
     - 139.884
     - 0.042
   * - ``south_data[6]``
     - output
     - M5
     - 140.172
     - 0.042
   * - ``south_data[7]``
     - output
     - M5
     - 140.460
     - 0.042
   * - ``south_data[8]``
     - output
     - M5
     - 140.748
     - 0.042
   * - ``south_data[9]``
     - output
     - M5
     - 141.036
     - 0.042
   * - ``south_data[10]``
     - output
     - M5
     - 141.324
     - 0.042
   * - ``south_data[11]``
     - output
     - M5
     - 141.612
     - 0.042
   * - ``south_data[12]``
     - output
     - M5
     - 141.900
     - 0.042
   * - ``south_data[13]``
     - output
     - M5
     - 142.188
     - 0.042
   * - ``south_data[14]``
     - output
     - M5
     - 142.476
     - 0.042
   * - ``south_data[15]``
     - output
     - M5
     - 142.764
     - 0.042
   * - ``south_data[16]``
     - output
     - M5
     - 143.052
     - 0.042
   * - ``south_data[17]``
     - output
     - M5
     - 143.340
     - 0.042
   * - ``south_data[18]``
     - output
     - M5
     - 143.628
     - 0.042
   * - ``south_data[19]``
     - output
     - M5
     - 143.916
     - 0.042
   * - ``south_data[20]``
     - output
     - M5
     - 144.204
     - 0.042
   * - ``south_data[21]``
     - output
     - M5
     - 144.492
     - 0.042
   * - ``south_data[22]``
     - output
     - M5
     - 144.780
     - 0.042
   * - ``south_data[23]``
     - output
     - M5
     - 145.068
     - 0.042
   * - ``south_data[24]``
     - output
     - M5
     - 145.356
     - 0.042
   * - ``south_data[25]``
     - output
     - M5
     - 145.644
     - 0.042
   * - ``south_data[26]``
     - output
     - M5
     - 145.932
     - 0.042
   * - ``south_data[27]``
     - output
     - M5
     - 146.220
     - 0.042
   * - ``south_data[28]``
     - output
     - M5
     - 146.508
     - 0.042
   * - ``south_data[29]``
     - output
     - M5
     - 146.796
     - 0.042
   * - ``south_data[30]``
     - output
     - M5
     - 147.084
     - 0.042
   * - ``south_data[31]``
     - output
     - M5
     - 147.372
     - 0.042
