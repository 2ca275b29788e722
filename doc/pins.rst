.. Generated from the final DEF by python3 scripts/pin_table.py build/passaic_mfr/final/passaic_mfr.def doc/pins.rst

Positions are the centres of the pin shapes in um, measured from the lower-left corner of the 2101.92 x 1508.22 um outline with the block in R0. The width is the extent of a pin along its edge. The signal pins number 43 on the west edge, 25 on the south edge and 75 on the east edge, and reach 0.72 um into the outline.

Signal pins
-----------

================  ======  =====  ========  =======  ======  =====
Pin               Dir     Edge   x         y        Layer   Width
================  ======  =====  ========  =======  ======  =====
s_axis_tvalid     input   west   0.360     763.980  Metal3  0.20
s_axis_tuser[7]   input   west   0.360     766.080  Metal3  0.20
s_axis_tdata[9]   input   west   0.360     768.180  Metal3  0.20
s_axis_tdata[6]   input   west   0.360     770.280  Metal3  0.20
s_axis_tdata[10]  input   west   0.360     772.380  Metal3  0.20
s_axis_tuser[6]   input   west   0.360     774.480  Metal3  0.20
s_axis_tuser[5]   input   west   0.360     776.580  Metal3  0.20
s_axis_tdata[7]   input   west   0.360     778.680  Metal3  0.20
s_axis_tdata[8]   input   west   0.360     780.780  Metal3  0.20
s_axis_tdata[4]   input   west   0.360     782.880  Metal3  0.20
s_axis_tdata[11]  input   west   0.360     784.980  Metal3  0.20
s_axis_tdata[2]   input   west   0.360     787.080  Metal3  0.20
s_axis_tdata[1]   input   west   0.360     789.180  Metal3  0.20
s_axis_tdata[0]   input   west   0.360     791.280  Metal3  0.20
s_axis_tuser[4]   input   west   0.360     793.380  Metal3  0.20
s_axis_tuser[3]   input   west   0.360     795.480  Metal3  0.20
s_axis_tdata[12]  input   west   0.360     797.580  Metal3  0.20
s_axis_tdata[5]   input   west   0.360     799.680  Metal3  0.20
s_axis_tdata[3]   input   west   0.360     801.780  Metal3  0.20
s_axis_tdata[25]  input   west   0.360     803.880  Metal3  0.20
s_axis_tdata[16]  input   west   0.360     805.980  Metal3  0.20
s_axis_tdata[15]  input   west   0.360     808.080  Metal3  0.20
s_axis_tdata[13]  input   west   0.360     810.180  Metal3  0.20
s_axis_tdata[14]  input   west   0.360     812.280  Metal3  0.20
s_axis_tuser[2]   input   west   0.360     814.380  Metal3  0.20
s_axis_tuser[1]   input   west   0.360     816.480  Metal3  0.20
s_axis_tdata[29]  input   west   0.360     818.580  Metal3  0.20
s_axis_tdata[18]  input   west   0.360     820.680  Metal3  0.20
s_axis_tuser[0]   input   west   0.360     822.780  Metal3  0.20
s_axis_tdata[17]  input   west   0.360     824.880  Metal3  0.20
s_axis_tdata[20]  input   west   0.360     826.980  Metal3  0.20
s_axis_tready     output  west   0.360     829.080  Metal3  0.20
s_axis_tdata[19]  input   west   0.360     831.180  Metal3  0.20
s_axis_tlast      input   west   0.360     833.280  Metal3  0.20
s_axis_tdata[31]  input   west   0.360     835.380  Metal3  0.20
s_axis_tdata[24]  input   west   0.360     837.480  Metal3  0.20
s_axis_tdata[28]  input   west   0.360     839.580  Metal3  0.20
s_axis_tdata[23]  input   west   0.360     841.680  Metal3  0.20
s_axis_tdata[21]  input   west   0.360     843.780  Metal3  0.20
s_axis_tdata[22]  input   west   0.360     845.880  Metal3  0.20
s_axis_tdata[27]  input   west   0.360     847.980  Metal3  0.20
s_axis_tdata[26]  input   west   0.360     850.080  Metal3  0.20
s_axis_tdata[30]  input   west   0.360     852.180  Metal3  0.20
scan_in[0]        input   south  589.920   0.360    Metal4  0.20
scan_in[1]        input   south  592.320   0.360    Metal4  0.20
scan_in[2]        input   south  594.720   0.360    Metal4  0.20
scan_in[3]        input   south  597.120   0.360    Metal4  0.20
scan_in[4]        input   south  599.520   0.360    Metal4  0.20
scan_in[5]        input   south  601.920   0.360    Metal4  0.20
scan_in[6]        input   south  604.320   0.360    Metal4  0.20
scan_in[7]        input   south  606.720   0.360    Metal4  0.20
clk               input   south  805.920   0.360    Metal4  0.20
scan_en           input   south  935.520   0.360    Metal4  0.20
tck               input   south  971.520   0.360    Metal4  0.20
trst_n            input   south  973.920   0.360    Metal4  0.20
tdi               input   south  976.320   0.360    Metal4  0.20
test_mode         input   south  978.720   0.360    Metal4  0.20
rst_n             input   south  981.120   0.360    Metal4  0.20
tms               input   south  983.520   0.360    Metal4  0.20
scan_out[1]       output  south  985.920   0.360    Metal4  0.20
scan_out[2]       output  south  988.320   0.360    Metal4  0.20
scan_out[4]       output  south  990.720   0.360    Metal4  0.20
scan_out[5]       output  south  993.120   0.360    Metal4  0.20
scan_out[6]       output  south  995.520   0.360    Metal4  0.20
scan_out[7]       output  south  997.920   0.360    Metal4  0.20
scan_out[0]       output  south  1000.320  0.360    Metal4  0.20
scan_out[3]       output  south  1002.720  0.360    Metal4  0.20
tdo               output  south  1005.120  0.360    Metal4  0.20
m_axis_tdata[3]   output  east   2101.560  654.780  Metal3  0.20
m_axis_tdata[1]   output  east   2101.560  656.880  Metal3  0.20
m_axis_tdata[48]  output  east   2101.560  658.980  Metal3  0.20
m_axis_tdata[0]   output  east   2101.560  661.080  Metal3  0.20
m_axis_tdata[62]  output  east   2101.560  663.180  Metal3  0.20
m_axis_tdata[63]  output  east   2101.560  665.280  Metal3  0.20
m_axis_tdata[35]  output  east   2101.560  667.380  Metal3  0.20
m_axis_tdata[47]  output  east   2101.560  669.480  Metal3  0.20
m_axis_tdata[6]   output  east   2101.560  673.680  Metal3  0.20
m_axis_tdata[2]   output  east   2101.560  675.780  Metal3  0.20
m_axis_tdata[4]   output  east   2101.560  679.980  Metal3  0.20
m_axis_tdata[46]  output  east   2101.560  686.280  Metal3  0.20
m_axis_tdata[5]   output  east   2101.560  688.380  Metal3  0.20
m_axis_tdata[58]  output  east   2101.560  694.680  Metal3  0.20
m_axis_tdata[34]  output  east   2101.560  696.780  Metal3  0.20
m_axis_tdata[36]  output  east   2101.560  698.880  Metal3  0.20
m_axis_tdata[37]  output  east   2101.560  705.180  Metal3  0.20
m_axis_tdata[33]  output  east   2101.560  709.380  Metal3  0.20
m_axis_tdata[38]  output  east   2101.560  711.480  Metal3  0.20
m_axis_tdata[32]  output  east   2101.560  719.880  Metal3  0.20
m_axis_tdata[39]  output  east   2101.560  724.080  Metal3  0.20
m_axis_tdata[41]  output  east   2101.560  726.180  Metal3  0.20
m_axis_tdata[45]  output  east   2101.560  728.280  Metal3  0.20
m_axis_tdata[43]  output  east   2101.560  730.380  Metal3  0.20
m_axis_tdata[7]   output  east   2101.560  732.480  Metal3  0.20
m_axis_tdata[8]   output  east   2101.560  738.780  Metal3  0.20
m_axis_tdata[40]  output  east   2101.560  740.880  Metal3  0.20
m_axis_tdata[44]  output  east   2101.560  745.080  Metal3  0.20
m_axis_tdata[42]  output  east   2101.560  747.180  Metal3  0.20
m_axis_tdata[9]   output  east   2101.560  751.380  Metal3  0.20
m_axis_tdata[11]  output  east   2101.560  755.580  Metal3  0.20
m_axis_tdata[10]  output  east   2101.560  759.780  Metal3  0.20
m_axis_tdata[29]  output  east   2101.560  761.880  Metal3  0.20
m_axis_tdata[31]  output  east   2101.560  766.080  Metal3  0.20
m_axis_tdata[12]  output  east   2101.560  768.180  Metal3  0.20
m_axis_tdata[14]  output  east   2101.560  770.280  Metal3  0.20
m_axis_tdata[17]  output  east   2101.560  772.380  Metal3  0.20
m_axis_tdata[13]  output  east   2101.560  774.480  Metal3  0.20
m_axis_tdata[16]  output  east   2101.560  776.580  Metal3  0.20
m_axis_tdata[15]  output  east   2101.560  778.680  Metal3  0.20
m_axis_tdata[30]  output  east   2101.560  780.780  Metal3  0.20
m_axis_tdata[18]  output  east   2101.560  782.880  Metal3  0.20
m_axis_tdata[19]  output  east   2101.560  784.980  Metal3  0.20
m_axis_tdata[28]  output  east   2101.560  787.080  Metal3  0.20
m_axis_tdata[20]  output  east   2101.560  789.180  Metal3  0.20
m_axis_tdata[21]  output  east   2101.560  791.280  Metal3  0.20
m_axis_tdata[22]  output  east   2101.560  793.380  Metal3  0.20
m_axis_tdata[61]  output  east   2101.560  795.480  Metal3  0.20
m_axis_tlast      output  east   2101.560  797.580  Metal3  0.20
m_axis_tdata[27]  output  east   2101.560  799.680  Metal3  0.20
m_axis_tdata[26]  output  east   2101.560  801.780  Metal3  0.20
m_axis_tdata[24]  output  east   2101.560  803.880  Metal3  0.20
m_axis_tdata[23]  output  east   2101.560  805.980  Metal3  0.20
m_axis_tdata[25]  output  east   2101.560  808.080  Metal3  0.20
m_axis_tuser[4]   output  east   2101.560  810.180  Metal3  0.20
m_axis_tdata[60]  output  east   2101.560  812.280  Metal3  0.20
m_axis_tuser[2]   output  east   2101.560  814.380  Metal3  0.20
m_axis_tready     input   east   2101.560  816.480  Metal3  0.20
m_axis_tuser[5]   output  east   2101.560  818.580  Metal3  0.20
m_axis_tvalid     output  east   2101.560  820.680  Metal3  0.20
m_axis_tuser[6]   output  east   2101.560  822.780  Metal3  0.20
m_axis_tuser[0]   output  east   2101.560  824.880  Metal3  0.20
m_axis_tuser[3]   output  east   2101.560  826.980  Metal3  0.20
m_axis_tuser[7]   output  east   2101.560  829.080  Metal3  0.20
m_axis_tuser[1]   output  east   2101.560  831.180  Metal3  0.20
m_axis_tdata[53]  output  east   2101.560  833.280  Metal3  0.20
m_axis_tdata[54]  output  east   2101.560  835.380  Metal3  0.20
m_axis_tdata[59]  output  east   2101.560  837.480  Metal3  0.20
m_axis_tdata[57]  output  east   2101.560  839.580  Metal3  0.20
m_axis_tdata[52]  output  east   2101.560  841.680  Metal3  0.20
m_axis_tdata[55]  output  east   2101.560  843.780  Metal3  0.20
m_axis_tdata[56]  output  east   2101.560  845.880  Metal3  0.20
m_axis_tdata[51]  output  east   2101.560  847.980  Metal3  0.20
m_axis_tdata[49]  output  east   2101.560  850.080  Metal3  0.20
m_axis_tdata[50]  output  east   2101.560  852.180  Metal3  0.20
================  ======  =====  ========  =======  ======  =====

Supply pins
-----------

The supply pins lie on the south and north edges and reach 12 um into the outline.

===  ======  =====  ========  ========  =========  =====
Pin  Use     Edge   x         y         Layer      Width
===  ======  =====  ========  ========  =========  =====
VDD  power   south  602.770   6.000     TopMetal2  10.00
VSS  ground  south  754.770   6.000     TopMetal2  10.00
VDD  power   south  1493.770  6.000     TopMetal2  10.00
VSS  ground  south  1564.770  6.000     TopMetal2  10.00
VDD  power   north  440.770   1502.220  TopMetal2  10.00
VSS  ground  north  511.770   1502.220  TopMetal2  10.00
VDD  power   north  1088.770  1502.220  TopMetal2  10.00
VSS  ground  north  1159.770  1502.220  TopMetal2  10.00
VDD  power   north  1655.770  1502.220  TopMetal2  10.00
VSS  ground  north  1807.770  1502.220  TopMetal2  10.00
===  ======  =====  ========  ========  =========  =====

Keep-out and straps
-------------------

The keep-out spans (770.768, 774.521) to (910.768, 884.521) um, 140 x 110 um. It is a placement blockage and a routing blockage on Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1. These supply straps of the block cross it, with their centre lines in um:

=========  ==========  =======  ===  =====
Layer      Direction   Centre   Net  Width
=========  ==========  =======  ===  =====
TopMetal2  horizontal  816.480  VSS  4
TopMetal2  horizontal  824.480  VDD  4
=========  ==========  =======  ===  =====
