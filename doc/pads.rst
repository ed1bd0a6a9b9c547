==============
Pads and bonds
==============

The chip has 61 pads in a ring, 22 on the west edge, 22 on the east edge, 8 on the north edge and 9 on the south edge, in the order of the pad ring in the layout settings. Each pad has a 70 um bond pad just outside it. The die is bonded into a QFN with 64 leads, 16 a side. The leads are numbered counter-clockwise seen from the top, starting with lead 1 at the top of the west side: 1 to 16 run down the west side, 17 to 32 along the south side from west to east, 33 to 48 up the east side and 49 to 64 along the north side from east to west.

Every pad is bonded to a lead of its own edge, except that the three pads at each end of the west and east edges go to the three leads of the north or south side nearest that corner:

- ``u_pad_iovss_west``, ``u_pad_cnv_data_0`` and ``u_pad_cnv_data_1`` at the top of the west edge to leads 62, 63 and 64 on the north side
- ``u_pad_cnv_iq``, ``u_pad_cnv_frame`` and ``u_pad_cnv_ping`` at the bottom of the west edge to leads 17, 18 and 19 on the south side
- ``u_pad_rpt_data_0``, ``u_pad_rpt_data_1`` and ``u_pad_rpt_data_2`` at the bottom of the east edge to leads 30, 31 and 32 on the south side
- ``u_pad_rpt_data_14``, ``u_pad_rpt_data_15`` and ``u_pad_rpt_valid`` at the top of the east edge to leads 49, 50 and 51 on the north side

The pads of the north and south edges keep their order and take the leads nearest their places along the edge, so leads 25, 55 and 58 stay unconnected. The leads follow the order of the pads around the ring, so no two bond wires cross.

Positions are the centres of the pad cells and of the bond pads in the chip's DEF, in um from the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - Lead
     - Pad
     - Signal
     - Cell
     - Edge
     - Pad centre (um)
     - Bond pad centre (um)
   * - 1
     - ``u_pad_cnv_data_2``
     - ``cnv_data[2]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 2009.0
     - 105.0, 2009.0
   * - 2
     - ``u_pad_cnv_data_3``
     - ``cnv_data[3]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 1918.0
     - 105.0, 1918.0
   * - 3
     - ``u_pad_cnv_data_4``
     - ``cnv_data[4]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 1827.0
     - 105.0, 1827.0
   * - 4
     - ``u_pad_cnv_data_5``
     - ``cnv_data[5]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 1736.0
     - 105.0, 1736.0
   * - 5
     - ``u_pad_vss_west``
     - ``VSS``
     - sg13g2_IOPadVss
     - west
     - 230.0, 1645.0
     - 105.0, 1645.0
   * - 6
     - ``u_pad_cnv_clk``
     - ``cnv_clk``
     - sg13g2_IOPadIn
     - west
     - 230.0, 1554.0
     - 105.0, 1554.0
   * - 7
     - ``u_pad_vdd_west``
     - ``VDD``
     - sg13g2_IOPadVdd
     - west
     - 230.0, 1463.0
     - 105.0, 1463.0
   * - 8
     - ``u_pad_cnv_data_6``
     - ``cnv_data[6]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 1372.0
     - 105.0, 1372.0
   * - 9
     - ``u_pad_cnv_data_7``
     - ``cnv_data[7]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 1281.0
     - 105.0, 1281.0
   * - 10
     - ``u_pad_cnv_data_8``
     - ``cnv_data[8]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 1190.0
     - 105.0, 1190.0
   * - 11
     - ``u_pad_cnv_data_9``
     - ``cnv_data[9]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 1099.0
     - 105.0, 1099.0
   * - 12
     - ``u_pad_cnv_data_10``
     - ``cnv_data[10]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 1008.0
     - 105.0, 1008.0
   * - 13
     - ``u_pad_cnv_data_11``
     - ``cnv_data[11]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 917.0
     - 105.0, 917.0
   * - 14
     - ``u_pad_iovdd_west``
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - west
     - 230.0, 826.0
     - 105.0, 826.0
   * - 15
     - ``u_pad_cnv_chan_0``
     - ``cnv_chan[0]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 735.0
     - 105.0, 735.0
   * - 16
     - ``u_pad_cnv_chan_1``
     - ``cnv_chan[1]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 644.0
     - 105.0, 644.0
   * - 17
     - ``u_pad_cnv_iq``
     - ``cnv_iq``
     - sg13g2_IOPadIn
     - west
     - 230.0, 553.0
     - 105.0, 553.0
   * - 18
     - ``u_pad_cnv_frame``
     - ``cnv_frame``
     - sg13g2_IOPadIn
     - west
     - 230.0, 462.0
     - 105.0, 462.0
   * - 19
     - ``u_pad_cnv_ping``
     - ``cnv_ping``
     - sg13g2_IOPadIn
     - west
     - 230.0, 371.0
     - 105.0, 371.0
   * - 20
     - ``u_pad_iovdd_south``
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - south
     - 489.0, 230.0
     - 489.0, 105.0
   * - 21
     - ``u_pad_spi_sclk``
     - ``spi_sclk``
     - sg13g2_IOPadIn
     - south
     - 698.0, 230.0
     - 698.0, 105.0
   * - 22
     - ``u_pad_spi_cs_n``
     - ``spi_cs_n``
     - sg13g2_IOPadIn
     - south
     - 907.0, 230.0
     - 907.0, 105.0
   * - 23
     - ``u_pad_vdd_south``
     - ``VDD``
     - sg13g2_IOPadVdd
     - south
     - 1116.0, 230.0
     - 1116.0, 105.0
   * - 24
     - ``u_pad_spi_mosi``
     - ``spi_mosi``
     - sg13g2_IOPadIn
     - south
     - 1325.0, 230.0
     - 1325.0, 105.0
   * - 25
     - not connected
     -
     -
     - south side
     -
     -
   * - 26
     - ``u_pad_vss_south``
     - ``VSS``
     - sg13g2_IOPadVss
     - south
     - 1534.0, 230.0
     - 1534.0, 105.0
   * - 27
     - ``u_pad_spi_miso``
     - ``spi_miso``
     - sg13g2_IOPadOut16mA
     - south
     - 1743.0, 230.0
     - 1743.0, 105.0
   * - 28
     - ``u_pad_irq``
     - ``irq``
     - sg13g2_IOPadOut16mA
     - south
     - 1952.0, 230.0
     - 1952.0, 105.0
   * - 29
     - ``u_pad_iovss_south``
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - south
     - 2161.0, 230.0
     - 2161.0, 105.0
   * - 30
     - ``u_pad_rpt_data_0``
     - ``rpt_data[0]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 371.0
     - 2549.0, 371.0
   * - 31
     - ``u_pad_rpt_data_1``
     - ``rpt_data[1]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 462.0
     - 2549.0, 462.0
   * - 32
     - ``u_pad_rpt_data_2``
     - ``rpt_data[2]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 553.0
     - 2549.0, 553.0
   * - 33
     - ``u_pad_rpt_data_3``
     - ``rpt_data[3]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 644.0
     - 2549.0, 644.0
   * - 34
     - ``u_pad_rpt_data_4``
     - ``rpt_data[4]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 735.0
     - 2549.0, 735.0
   * - 35
     - ``u_pad_rpt_data_5``
     - ``rpt_data[5]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 826.0
     - 2549.0, 826.0
   * - 36
     - ``u_pad_iovdd_east``
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - east
     - 2424.0, 917.0
     - 2549.0, 917.0
   * - 37
     - ``u_pad_rpt_data_6``
     - ``rpt_data[6]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 1008.0
     - 2549.0, 1008.0
   * - 38
     - ``u_pad_rpt_data_7``
     - ``rpt_data[7]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 1099.0
     - 2549.0, 1099.0
   * - 39
     - ``u_pad_rpt_data_8``
     - ``rpt_data[8]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 1190.0
     - 2549.0, 1190.0
   * - 40
     - ``u_pad_vdd_east``
     - ``VDD``
     - sg13g2_IOPadVdd
     - east
     - 2424.0, 1281.0
     - 2549.0, 1281.0
   * - 41
     - ``u_pad_rpt_clk``
     - ``rpt_clk``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 1372.0
     - 2549.0, 1372.0
   * - 42
     - ``u_pad_vss_east``
     - ``VSS``
     - sg13g2_IOPadVss
     - east
     - 2424.0, 1463.0
     - 2549.0, 1463.0
   * - 43
     - ``u_pad_rpt_data_9``
     - ``rpt_data[9]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 1554.0
     - 2549.0, 1554.0
   * - 44
     - ``u_pad_rpt_data_10``
     - ``rpt_data[10]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 1645.0
     - 2549.0, 1645.0
   * - 45
     - ``u_pad_rpt_data_11``
     - ``rpt_data[11]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 1736.0
     - 2549.0, 1736.0
   * - 46
     - ``u_pad_iovss_east``
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - east
     - 2424.0, 1827.0
     - 2549.0, 1827.0
   * - 47
     - ``u_pad_rpt_data_12``
     - ``rpt_data[12]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 1918.0
     - 2549.0, 1918.0
   * - 48
     - ``u_pad_rpt_data_13``
     - ``rpt_data[13]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 2009.0
     - 2549.0, 2009.0
   * - 49
     - ``u_pad_rpt_data_14``
     - ``rpt_data[14]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 2100.0
     - 2549.0, 2100.0
   * - 50
     - ``u_pad_rpt_data_15``
     - ``rpt_data[15]``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 2191.0
     - 2549.0, 2191.0
   * - 51
     - ``u_pad_rpt_valid``
     - ``rpt_valid``
     - sg13g2_IOPadOut16mA
     - east
     - 2424.0, 2282.0
     - 2549.0, 2282.0
   * - 52
     - ``u_pad_iovss_north``
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - north
     - 2136.0, 2424.0
     - 2136.0, 2549.0
   * - 53
     - ``u_pad_scan_en``
     - ``scan_en``
     - sg13g2_IOPadIn
     - north
     - 1904.0, 2424.0
     - 1904.0, 2549.0
   * - 54
     - ``u_pad_rst_n``
     - ``rst_n``
     - sg13g2_IOPadIn
     - north
     - 1672.0, 2424.0
     - 1672.0, 2549.0
   * - 55
     - not connected
     -
     -
     - north side
     -
     -
   * - 56
     - ``u_pad_vss_north``
     - ``VSS``
     - sg13g2_IOPadVss
     - north
     - 1440.0, 2424.0
     - 1440.0, 2549.0
   * - 57
     - ``u_pad_clk``
     - ``clk``
     - sg13g2_IOPadIn
     - north
     - 1208.0, 2424.0
     - 1208.0, 2549.0
   * - 58
     - not connected
     -
     -
     - north side
     -
     -
   * - 59
     - ``u_pad_vdd_north``
     - ``VDD``
     - sg13g2_IOPadVdd
     - north
     - 976.0, 2424.0
     - 976.0, 2549.0
   * - 60
     - ``u_pad_test_mode``
     - ``test_mode``
     - sg13g2_IOPadIn
     - north
     - 744.0, 2424.0
     - 744.0, 2549.0
   * - 61
     - ``u_pad_iovdd_north``
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - north
     - 512.0, 2424.0
     - 512.0, 2549.0
   * - 62
     - ``u_pad_iovss_west``
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - west
     - 230.0, 2282.0
     - 105.0, 2282.0
   * - 63
     - ``u_pad_cnv_data_0``
     - ``cnv_data[0]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 2191.0
     - 105.0, 2191.0
   * - 64
     - ``u_pad_cnv_data_1``
     - ``cnv_data[1]``
     - sg13g2_IOPadIn
     - west
     - 230.0, 2100.0
     - 105.0, 2100.0

The table is generated by flow/pad_list.py from the chip of run release_2.6 at commit f2f238d.
