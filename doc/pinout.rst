PSYNC pinout
============

This table is generated from the final database by scripts/handoff_pinout.py, which `make handoff`
runs and compares with this file. Pads are numbered anticlockwise around the ring from the southwest
corner. The order along a side runs from south to north on the west and east sides and from west to
east on the south and north sides. Centres are in um from the lower left corner of the die
(2390 um square, seal ring included).

.. csv-table::
   :header: "Pad", "Side", "Order", "Port or supply", "Direction", "Pad instance", "Pad cell", "Pad centre (um)", "Bond pad centre (um)"

   "1", "south", "1", "tst_si[0]", "input", "u_pad_tst_si_0", "sg13g2_IOPadIn", "367, 230", "367, 105"
   "2", "south", "2", "tst_si[1]", "input", "u_pad_tst_si_1", "sg13g2_IOPadIn", "460, 230", "460, 105"
   "3", "south", "3", "tst_si[2]", "input", "u_pad_tst_si_2", "sg13g2_IOPadIn", "554, 230", "554, 105"
   "4", "south", "4", "tst_si[3]", "input", "u_pad_tst_si_3", "sg13g2_IOPadIn", "647, 230", "647, 105"
   "5", "south", "5", "tst_se", "input", "u_pad_tst_se", "sg13g2_IOPadIn", "741, 230", "741, 105"
   "6", "south", "6", "ring_clk", "input", "u_pad_ring_clk", "sg13g2_IOPadIn", "834, 230", "834, 105"
   "7", "south", "7", "ring_di", "input", "u_pad_ring_di", "sg13g2_IOPadIn", "928, 230", "928, 105"
   "8", "south", "8", "ring_fi", "input", "u_pad_ring_fi", "sg13g2_IOPadIn", "1021, 230", "1021, 105"
   "9", "south", "9", "ring_do", "output", "u_pad_ring_do", "sg13g2_IOPadOut30mA", "1115, 230", "1115, 105"
   "10", "south", "10", "ring_fo", "output", "u_pad_ring_fo", "sg13g2_IOPadOut30mA", "1208, 230", "1208, 105"
   "11", "south", "11", "tst_mode", "input", "u_pad_tst_mode", "sg13g2_IOPadIn", "1306, 230", "1306, 105"
   "12", "south", "12", "tst_bist", "input", "u_pad_tst_bist", "sg13g2_IOPadIn", "1408, 230", "1408, 105"
   "13", "south", "13", "VDD", "power", "u_pad_vdd_s0", "sg13g2_IOPadVdd", "1510, 230", "1510, 105"
   "14", "south", "14", "VSS", "ground", "u_pad_vss_s0", "sg13g2_IOPadVss", "1612, 230", "1612, 105"
   "15", "south", "15", "tst_so[0]", "output", "u_pad_tst_so_0", "sg13g2_IOPadOut16mA", "1714, 230", "1714, 105"
   "16", "south", "16", "tst_so[1]", "output", "u_pad_tst_so_1", "sg13g2_IOPadOut16mA", "1815, 230", "1815, 105"
   "17", "south", "17", "tst_so[2]", "output", "u_pad_tst_so_2", "sg13g2_IOPadOut16mA", "1917, 230", "1917, 105"
   "18", "south", "18", "tst_so[3]", "output", "u_pad_tst_so_3", "sg13g2_IOPadOut16mA", "2019, 230", "2019, 105"
   "19", "east", "1", "VDD", "power", "u_pad_vdd_e0", "sg13g2_IOPadVdd", "2160, 400", "2285, 400"
   "20", "east", "2", "VSS", "ground", "u_pad_vss_e0", "sg13g2_IOPadVss", "2160, 559", "2285, 559"
   "21", "east", "3", "sts[0]", "output", "u_pad_sts_0", "sg13g2_IOPadOut16mA", "2160, 718", "2285, 718"
   "22", "east", "4", "sts[1]", "output", "u_pad_sts_1", "sg13g2_IOPadOut16mA", "2160, 877", "2285, 877"
   "23", "east", "5", "sts[2]", "output", "u_pad_sts_2", "sg13g2_IOPadOut16mA", "2160, 1036", "2285, 1036"
   "24", "east", "6", "sts[3]", "output", "u_pad_sts_3", "sg13g2_IOPadOut16mA", "2160, 1195", "2285, 1195"
   "25", "east", "7", "dac_csn", "output", "u_pad_dac_csn", "sg13g2_IOPadOut16mA", "2160, 1354", "2285, 1354"
   "26", "east", "8", "dac_sdo", "output", "u_pad_dac_sdo", "sg13g2_IOPadOut16mA", "2160, 1513", "2285, 1513"
   "27", "east", "9", "dac_sclk", "output", "u_pad_dac_sclk", "sg13g2_IOPadOut16mA", "2160, 1672", "2285, 1672"
   "28", "east", "10", "IOVDD", "power", "u_pad_iovdd_e0", "sg13g2_IOPadIOVdd", "2160, 1831", "2285, 1831"
   "29", "east", "11", "IOVSS", "ground", "u_pad_iovss_e0", "sg13g2_IOPadIOVss", "2160, 1990", "2285, 1990"
   "30", "north", "8", "VSS", "ground", "u_pad_vss_n1", "sg13g2_IOPadVss", "1961, 2160", "1961, 2285"
   "31", "north", "7", "VDD", "power", "u_pad_vdd_n1", "sg13g2_IOPadVdd", "1742, 2160", "1742, 2285"
   "32", "north", "6", "IOVSS", "ground", "u_pad_iovss_n0", "sg13g2_IOPadIOVss", "1523, 2160", "1523, 2285"
   "33", "north", "5", "rst_n", "input", "u_pad_rst_n", "sg13g2_IOPadIn", "1304, 2160", "1304, 2285"
   "34", "north", "4", "core_clk", "input", "u_pad_core_clk", "sg13g2_IOPadIn", "1086, 2160", "1086, 2285"
   "35", "north", "3", "IOVDD", "power", "u_pad_iovdd_n0", "sg13g2_IOPadIOVdd", "867, 2160", "867, 2285"
   "36", "north", "2", "VSS", "ground", "u_pad_vss_n0", "sg13g2_IOPadVss", "648, 2160", "648, 2285"
   "37", "north", "1", "VDD", "power", "u_pad_vdd_n0", "sg13g2_IOPadVdd", "429, 2160", "429, 2285"
   "38", "west", "11", "VSS", "ground", "u_pad_vss_w0", "sg13g2_IOPadVss", "230, 1990", "105, 1990"
   "39", "west", "10", "adc_d[7]", "input", "u_pad_adc_d_7", "sg13g2_IOPadIn", "230, 1831", "105, 1831"
   "40", "west", "9", "adc_d[6]", "input", "u_pad_adc_d_6", "sg13g2_IOPadIn", "230, 1672", "105, 1672"
   "41", "west", "8", "adc_d[5]", "input", "u_pad_adc_d_5", "sg13g2_IOPadIn", "230, 1513", "105, 1513"
   "42", "west", "7", "adc_d[4]", "input", "u_pad_adc_d_4", "sg13g2_IOPadIn", "230, 1354", "105, 1354"
   "43", "west", "6", "adc_clk", "input", "u_pad_adc_clk", "sg13g2_IOPadIn", "230, 1195", "105, 1195"
   "44", "west", "5", "adc_d[3]", "input", "u_pad_adc_d_3", "sg13g2_IOPadIn", "230, 1036", "105, 1036"
   "45", "west", "4", "adc_d[2]", "input", "u_pad_adc_d_2", "sg13g2_IOPadIn", "230, 877", "105, 877"
   "46", "west", "3", "adc_d[1]", "input", "u_pad_adc_d_1", "sg13g2_IOPadIn", "230, 718", "105, 718"
   "47", "west", "2", "adc_d[0]", "input", "u_pad_adc_d_0", "sg13g2_IOPadIn", "230, 559", "105, 559"
   "48", "west", "1", "VDD", "power", "u_pad_vdd_w0", "sg13g2_IOPadVdd", "230, 400", "105, 400"
