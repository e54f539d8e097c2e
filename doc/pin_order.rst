Pin order
=========

Written by scripts/pin_order.py from the routed DEF. The die is 260.928 x 173.952 um.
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
     - 38.580
   * - ``west_last``
     - input
     - M4
     - 0.042
     - 38.964
   * - ``west_data[0]``
     - input
     - M4
     - 0.042
     - 39.348
   * - ``west_data[1]``
     - input
     - M4
     - 0.042
     - 39.732
   * - ``west_data[2]``
     - input
     - M4
     - 0.042
     - 40.116
   * - ``west_data[3]``
     - input
     - M4
     - 0.042
     - 40.500
   * - ``west_data[4]``
     - input
     - M4
     - 0.042
     - 40.884
   * - ``west_data[5]``
     - input
     - M4
     - 0.042
     - 41.268
   * - ``west_data[6]``
     - input
     - M4
     - 0.042
     - 41.652
   * - ``west_data[7]``
     - input
     - M4
     - 0.042
     - 42.036
   * - ``west_data[8]``
     - input
     - M4
     - 0.042
     - 42.420
   * - ``west_data[9]``
     - input
     - M4
     - 0.042
     - 42.804
   * - ``west_data[10]``
     - input
     - M4
     - 0.042
     - 43.188
   * - ``west_data[11]``
     - input
     - M4
     - 0.042
     - 43.572
   * - ``west_data[12]``
     - input
     - M4
     - 0.042
     - 43.956
   * - ``west_data[13]``
     - input
     - M4
     - 0.042
     - 44.340
   * - ``west_data[14]``
     - input
     - M4
     - 0.042
     - 44.724
   * - ``west_data[15]``
     - input
     - M4
     - 0.042
     - 45.108
   * - ``west_data[16]``
     - input
     - M4
     - 0.042
     - 45.492
   * - ``west_data[17]``
     - input
     - M4
     - 0.042
     - 45.876
   * - ``west_data[18]``
     - input
     - M4
     - 0.042
     - 46.260
   * - ``west_data[19]``
     - input
     - M4
     - 0.042
     - 46.644
   * - ``west_data[20]``
     - input
     - M4
     - 0.042
     - 47.028
   * - ``west_data[21]``
     - input
     - M4
     - 0.042
     - 47.412
   * - ``west_data[22]``
     - input
     - M4
     - 0.042
     - 47.796
   * - ``west_data[23]``
     - input
     - M4
     - 0.042
     - 48.180
   * - ``west_data[24]``
     - input
     - M4
     - 0.042
     - 48.564
   * - ``west_data[25]``
     - input
     - M4
     - 0.042
     - 48.948
   * - ``west_data[26]``
     - input
     - M4
     - 0.042
     - 49.332
   * - ``west_data[27]``
     - input
     - M4
     - 0.042
     - 49.716
   * - ``west_data[28]``
     - input
     - M4
     - 0.042
     - 50.100
   * - ``west_data[29]``
     - input
     - M4
     - 0.042
     - 50.484
   * - ``west_data[30]``
     - input
     - M4
     - 0.042
     - 50.868
   * - ``west_data[31]``
     - input
     - M4
     - 0.042
     - 51.252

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
     - 124.476
     - 173.910
   * - ``reg_wdata[1]``
     - input
     - M5
     - 124.620
     - 173.910
   * - ``reg_wdata[2]``
     - input
     - M5
     - 124.764
     - 173.910
   * - ``reg_wdata[3]``
     - input
     - M5
     - 124.908
     - 173.910
   * - ``reg_wdata[4]``
     - input
     - M5
     - 125.052
     - 173.910
   * - ``reg_wdata[5]``
     - input
     - M5
     - 125.196
     - 173.910
   * - ``reg_wdata[6]``
     - input
     - M5
     - 125.340
     - 173.910
   * - ``reg_wdata[7]``
     - input
     - M5
     - 125.484
     - 173.910
   * - ``reg_wdata[8]``
     - input
     - M5
     - 125.628
     - 173.910
   * - ``reg_wdata[9]``
     - input
     - M5
     - 125.772
     - 173.910
   * - ``reg_wdata[10]``
     - input
     - M5
     - 125.916
     - 173.910
   * - ``reg_wdata[11]``
     - input
     - M5
     - 126.060
     - 173.910
   * - ``reg_wdata[12]``
     - input
     - M5
     - 126.204
     - 173.910
   * - ``reg_wdata[13]``
     - input
     - M5
     - 126.348
     - 173.910
   * - ``reg_wdata[14]``
     - input
     - M5
     - 126.492
     - 173.910
   * - ``reg_wdata[15]``
     - input
     - M5
     - 126.636
     - 173.910
   * - ``reg_wdata[16]``
     - input
     - M5
     - 126.780
     - 173.910
   * - ``reg_wdata[17]``
     - input
     - M5
     - 126.924
     - 173.910
   * - ``reg_wdata[18]``
     - input
     - M5
     - 127.068
     - 173.910
   * - ``reg_wdata[19]``
     - input
     - M5
     - 127.212
     - 173.910
   * - ``reg_wdata[20]``
     - input
     - M5
     - 127.356
     - 173.910
   * - ``reg_wdata[21]``
     - input
     - M5
     - 127.500
     - 173.910
   * - ``reg_wdata[22]``
     - input
     - M5
     - 127.644
     - 173.910
   * - ``reg_wdata[23]``
     - input
     - M5
     - 127.788
     - 173.910
   * - ``reg_wdata[24]``
     - input
     - M5
     - 127.932
     - 173.910
   * - ``reg_wdata[25]``
     - input
     - M5
     - 128.076
     - 173.910
   * - ``reg_wdata[26]``
     - input
     - M5
     - 128.220
     - 173.910
   * - ``reg_wdata[27]``
     - input
     - M5
     - 128.364
     - 173.910
   * - ``reg_wdata[28]``
     - input
     - M5
     - 128.508
     - 173.910
   * - ``reg_wdata[29]``
     - input
     - M5
     - 128.652
     - 173.910
   * - ``reg_wdata[30]``
     - input
     - M5
     - 128.796
     - 173.910
   * - ``reg_wdata[31]``
     - input
     - M5
     - 128.940
     - 173.910
   * - ``reg_addr[0]``
     - input
     - M5
     - 129.084
     - 173.910
   * - ``reg_addr[1]``
     - input
     - M5
     - 129.228
     - 173.910
   * - ``reg_addr[2]``
     - input
     - M5
     - 129.372
     - 173.910
   * - ``reg_addr[3]``
     - input
     - M5
     - 129.516
     - 173.910
   * - ``reg_addr[4]``
     - input
     - M5
     - 129.660
     - 173.910
   * - ``reg_addr[5]``
     - input
     - M5
     - 129.804
     - 173.910
   * - ``reg_addr[6]``
     - input
     - M5
     - 129.948
     - 173.910
   * - ``reg_addr[7]``
     - input
     - M5
     - 130.092
     - 173.910
   * - ``reg_addr[8]``
     - input
     - M5
     - 130.236
     - 173.910
   * - ``reg_addr[9]``
     - input
     - M5
     - 130.380
     - 173.910
   * - ``reg_addr[10]``
     - input
     - M5
     - 130.524
     - 173.910
   * - ``reg_addr[11]``
     - input
     - M5
     - 130.668
     - 173.910
   * - ``reg_addr[12]``
     - input
     - M5
     - 130.812
     - 173.910
   * - ``reg_addr[13]``
     - input
     - M5
     - 130.956
     - 173.910
   * - ``reg_we``
     - input
     - M5
     - 131.100
     - 173.910
   * - ``reg_req``
     - input
     - M5
     - 131.244
     - 173.910
   * - ``ctrl_rst_n``
     - input
     - M5
     - 131.388
     - 173.910
   * - ``ctrl_clk``
     - input
     - M5
     - 131.532
     - 173.910
   * - ``reg_ack``
     - output
     - M5
     - 131.676
     - 173.910
   * - ``reg_irq``
     - output
     - M5
     - 131.820
     - 173.910
   * - ``reg_rdata[0]``
     - output
     - M5
     - 131.964
     - 173.910
   * - ``reg_rdata[1]``
     - output
     - M5
     - 132.108
     - 173.910
   * - ``reg_rdata[2]``
     - output
     - M5
     - 132.252
     - 173.910
   * - ``reg_rdata[3]``
     - output
     - M5
     - 132.396
     - 173.910
   * - ``reg_rdata[4]``
     - output
     - M5
     - 132.540
     - 173.910
   * - ``reg_rdata[5]``
     - output
     - M5
     - 132.684
     - 173.910
   * - ``reg_rdata[6]``
     - output
     - M5
     - 132.828
     - 173.910
   * - ``reg_rdata[7]``
     - output
     - M5
     - 132.972
     - 173.910
   * - ``reg_rdata[8]``
     - output
     - M5
     - 133.116
     - 173.910
   * - ``reg_rdata[9]``
     - output
     - M5
     - 133.260
     - 173.910
   * - ``reg_rdata[10]``
     - output
     - M5
     - 133.404
     - 173.910
   * - ``reg_rdata[11]``
     - output
     - M5
     - 133.548
     - 173.910
   * - ``reg_rdata[12]``
     - output
     - M5
     - 133.692
     - 173.910
   * - ``reg_rdata[13]``
     - output
     - M5
     - 133.836
     - 173.910
   * - ``reg_rdata[14]``
     - output
     - M5
     - 133.980
     - 173.910
   * - ``reg_rdata[15]``
     - output
     - M5
     - 134.124
     - 173.910
   * - ``reg_rdata[16]``
     - output
     - M5
     - 134.268
     - 173.910
   * - ``reg_rdata[17]``
     - output
     - M5
     - 134.412
     - 173.910
   * - ``reg_rdata[18]``
     - output
     - M5
     - 134.556
     - 173.910
   * - ``reg_rdata[19]``
     - output
     - M5
     - 134.700
     - 173.910
   * - ``reg_rdata[20]``
     - output
     - M5
     - 134.844
     - 173.910
   * - ``reg_rdata[21]``
     - output
     - M5
     - 134.988
     - 173.910
   * - ``reg_rdata[22]``
     - output
     - M5
     - 135.132
     - 173.910
   * - ``reg_rdata[23]``
     - output
     - M5
     - 135.276
     - 173.910
   * - ``reg_rdata[24]``
     - output
     - M5
     - 135.420
     - 173.910
   * - ``reg_rdata[25]``
     - output
     - M5
     - 135.564
     - 173.910
   * - ``reg_rdata[26]``
     - output
     - M5
     - 135.708
     - 173.910
   * - ``reg_rdata[27]``
     - output
     - M5
     - 135.852
     - 173.910
   * - ``reg_rdata[28]``
     - output
     - M5
     - 135.996
     - 173.910
   * - ``reg_rdata[29]``
     - output
     - M5
     - 136.140
     - 173.910
   * - ``reg_rdata[30]``
     - output
     - M5
     - 136.284
     - 173.910
   * - ``reg_rdata[31]``
     - output
     - M5
     - 136.428
     - 173.910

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
     - 260.886
     - 38.580
   * - ``east_last``
     - output
     - M4
     - 260.886
     - 38.964
   * - ``east_data[0]``
     - output
     - M4
     - 260.886
     - 39.348
   * - ``east_data[1]``
     - output
     - M4
     - 260.886
     - 39.732
   * - ``east_data[2]``
     - output
     - M4
     - 260.886
     - 40.116
   * - ``east_data[3]``
     - output
     - M4
     - 260.886
     - 40.500
   * - ``east_data[4]``
     - output
     - M4
     - 260.886
     - 40.884
   * - ``east_data[5]``
     - output
     - M4
     - 260.886
     - 41.268
   * - ``east_data[6]``
     - output
     - M4
     - 260.886
     - 41.652
   * - ``east_data[7]``
     - output
     - M4
     - 260.886
     - 42.036
   * - ``east_data[8]``
     - output
     - M4
     - 260.886
     - 42.420
   * - ``east_data[9]``
     - output
     - M4
     - 260.886
     - 42.804
   * - ``east_data[10]``
     - output
     - M4
     - 260.886
     - 43.188
   * - ``east_data[11]``
     - output
     - M4
     - 260.886
     - 43.572
   * - ``east_data[12]``
     - output
     - M4
     - 260.886
     - 43.956
   * - ``east_data[13]``
     - output
     - M4
     - 260.886
     - 44.340
   * - ``east_data[14]``
     - output
     - M4
     - 260.886
     - 44.724
   * - ``east_data[15]``
     - output
     - M4
     - 260.886
     - 45.108
   * - ``east_data[16]``
     - output
     - M4
     - 260.886
     - 45.492
   * - ``east_data[17]``
     - output
     - M4
     - 260.886
     - 45.876
   * - ``east_data[18]``
     - output
     - M4
     - 260.886
     - 46.260
   * - ``east_data[19]``
     - output
     - M4
     - 260.886
     - 46.644
   * - ``east_data[20]``
     - output
     - M4
     - 260.886
     - 47.028
   * - ``east_data[21]``
     - output
     - M4
     - 260.886
     - 47.412
   * - ``east_data[22]``
     - output
     - M4
     - 260.886
     - 47.796
   * - ``east_data[23]``
     - output
     - M4
     - 260.886
     - 48.180
   * - ``east_data[24]``
     - output
     - M4
     - 260.886
     - 48.564
   * - ``east_data[25]``
     - output
     - M4
     - 260.886
     - 48.948
   * - ``east_data[26]``
     - output
     - M4
     - 260.886
     - 49.332
   * - ``east_data[27]``
     - output
     - M4
     - 260.886
     - 49.716
   * - ``east_data[28]``
     - output
     - M4
     - 260.886
     - 50.100
   * - ``east_data[29]``
     - output
     - M4
     - 260.886
     - 50.484
   * - ``east_data[30]``
     - output
     - M4
     - 260.886
     - 50.868
   * - ``east_data[31]``
     - output
     - M4
     - 260.886
     - 51.252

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
     - 101.916
     - 0.042
   * - ``scan_en``
     - input
     - M5
     - 102.204
     - 0.042
   * - ``scan_in[0]``
     - input
     - M5
     - 102.492
     - 0.042
   * - ``scan_out[0]``
     - output
     - M5
     - 102.780
     - 0.042
   * - ``scan_in[1]``
     - input
     - M5
     - 103.068
     - 0.042
   * - ``scan_out[1]``
     - output
     - M5
     - 103.356
     - 0.042
   * - ``scan_in[2]``
     - input
     - M5
     - 103.644
     - 0.042
   * - ``scan_out[2]``
     - output
     - M5
     - 103.932
     - 0.042
   * - ``scan_in[3]``
     - input
     - M5
     - 104.220
     - 0.042
   * - ``scan_out[3]``
     - output
     - M5
     - 104.508
     - 0.042
   * - ``scan_in[4]``
     - input
     - M5
     - 104.796
     - 0.042
   * - ``scan_out[4]``
     - output
     - M5
     - 105.084
     - 0.042
   * - ``scan_in[5]``
     - input
     - M5
     - 105.372
     - 0.042
   * - ``scan_out[5]``
     - output
     - M5
     - 105.660
     - 0.042
   * - ``scan_in[6]``
     - input
     - M5
     - 105.948
     - 0.042
   * - ``scan_out[6]``
     - output
     - M5
     - 106.236
     - 0.042
   * - ``scan_in[7]``
     - input
     - M5
     - 106.524
     - 0.042
   * - ``scan_out[7]``
     - output
     - M5
     - 106.812
     - 0.042
   * - ``south_ready``
     - input
     - M5
     - 156.876
     - 0.042
   * - ``south_valid``
     - output
     - M5
     - 157.164
     - 0.042
   * - ``south_last``
     - output
     - M5
     - 157.452
     - 0.042
   * - ``south_data[0]``
     - output
     - M5
     - 157.740
     - 0.042
   * - ``south_data[1]``
     - output
     - M5
     - 158.028
     - 0.042
   * - ``south_data[2]``
     - output
     - M5
     - 158.316
     - 0.042
   * - ``south_data[3]``
     - output
     - M5
     - 158.604
     - 0.042
   * - ``south_data[4]``
     - output
     - M5
     - 158.892
     - 0.042
   * - ``south_data[5]``
     - output
     - M5
     - 159.180
     - 0.042
   * - ``south_data[6]``
     - output
     - M5
     - 159.468
     - 0.042
   * - ``south_data[7]``
     - output
     - M5
     - 159.756
     - 0.042
   * - ``south_data[8]``
     - output
     - M5
     - 160.044
     - 0.042
   * - ``south_data[9]``
     - output
     - M5
     - 160.332
     - 0.042
   * - ``south_data[10]``
     - output
     - M5
     - 160.620
     - 0.042
   * - ``south_data[11]``
     - output
     - M5
     - 160.908
     - 0.042
   * - ``south_data[12]``
     - output
     - M5
     - 161.196
     - 0.042
   * - ``south_data[13]``
     - output
     - M5
     - 161.484
     - 0.042
   * - ``south_data[14]``
     - output
     - M5
     - 161.772
     - 0.042
   * - ``south_data[15]``
     - output
     - M5
     - 162.060
     - 0.042
   * - ``south_data[16]``
     - output
     - M5
     - 162.348
     - 0.042
   * - ``south_data[17]``
     - output
     - M5
     - 162.636
     - 0.042
   * - ``south_data[18]``
     - output
     - M5
     - 162.924
     - 0.042
   * - ``south_data[19]``
     - output
     - M5
     - 163.212
     - 0.042
   * - ``south_data[20]``
     - output
     - M5
     - 163.500
     - 0.042
   * - ``south_data[21]``
     - output
     - M5
     - 163.788
     - 0.042
   * - ``south_data[22]``
     - output
     - M5
     - 164.076
     - 0.042
   * - ``south_data[23]``
     - output
     - M5
     - 164.364
     - 0.042
   * - ``south_data[24]``
     - output
     - M5
     - 164.652
     - 0.042
   * - ``south_data[25]``
     - output
     - M5
     - 164.940
     - 0.042
   * - ``south_data[26]``
     - output
     - M5
     - 165.228
     - 0.042
   * - ``south_data[27]``
     - output
     - M5
     - 165.516
     - 0.042
   * - ``south_data[28]``
     - output
     - M5
     - 165.804
     - 0.042
   * - ``south_data[29]``
     - output
     - M5
     - 166.092
     - 0.042
   * - ``south_data[30]``
     - output
     - M5
     - 166.380
     - 0.042
   * - ``south_data[31]``
     - output
     - M5
     - 166.668
     - 0.042
