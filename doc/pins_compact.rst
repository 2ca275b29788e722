.. Generated from the final DEF by python3 scripts/pin_table.py build/passaic_mfr_compact/final/passaic_mfr.def doc/pins_compact.rst

Positions are the centres of the pin shapes in um, measured from the lower-left corner of the 1942.08 x 1387.26 um outline with the block in R0. The width is the extent of a pin along its edge. The signal pins number 43 on the west edge, 25 on the south edge and 75 on the east edge, and reach 0.72 um into the outline.

Signal pins
-----------

================  ======  =====  ========  =======  ======  =====
Pin               Dir     Edge   x         y        Layer   Width
================  ======  =====  ========  =======  ======  =====
s_axis_tvalid     input   west   0.360     703.500  Metal3  0.20
s_axis_tuser[7]   input   west   0.360     705.600  Metal3  0.20
s_axis_tdata[9]   input   west   0.360     707.700  Metal3  0.20
s_axis_tdata[6]   input   west   0.360     709.800  Metal3  0.20
s_axis_tdata[10]  input   west   0.360     711.900  Metal3  0.20
s_axis_tuser[6]   input   west   0.360     714.000  Metal3  0.20
s_axis_tuser[5]   input   west   0.360     716.100  Metal3  0.20
s_axis_tdata[7]   input   west   0.360     718.200  Metal3  0.20
s_axis_tdata[8]   input   west   0.360     720.300  Metal3  0.20
s_axis_tdata[4]   input   west   0.360     722.400  Metal3  0.20
s_axis_tdata[11]  input   west   0.360     724.500  Metal3  0.20
s_axis_tdata[2]   input   west   0.360     726.600  Metal3  0.20
s_axis_tdata[1]   input   west   0.360     728.700  Metal3  0.20
s_axis_tdata[0]   input   west   0.360     730.800  Metal3  0.20
s_axis_tuser[4]   input   west   0.360     732.900  Metal3  0.20
s_axis_tuser[3]   input   west   0.360     735.000  Metal3  0.20
s_axis_tdata[12]  input   west   0.360     737.100  Metal3  0.20
s_axis_tdata[5]   input   west   0.360     739.200  Metal3  0.20
s_axis_tdata[3]   input   west   0.360     741.300  Metal3  0.20
s_axis_tdata[25]  input   west   0.360     743.400  Metal3  0.20
s_axis_tdata[16]  input   west   0.360     745.500  Metal3  0.20
s_axis_tdata[15]  input   west   0.360     747.600  Metal3  0.20
s_axis_tdata[13]  input   west   0.360     749.700  Metal3  0.20
s_axis_tdata[14]  input   west   0.360     751.800  Metal3  0.20
s_axis_tuser[2]   input   west   0.360     753.900  Metal3  0.20
s_axis_tuser[1]   input   west   0.360     756.000  Metal3  0.20
s_axis_tdata[29]  input   west   0.360     758.100  Metal3  0.20
s_axis_tdata[18]  input   west   0.360     760.200  Metal3  0.20
s_axis_tuser[0]   input   west   0.360     762.300  Metal3  0.20
s_axis_tdata[17]  input   west   0.360     764.400  Metal3  0.20
s_axis_tdata[20]  input   west   0.360     766.500  Metal3  0.20
s_axis_tready     output  west   0.360     768.600  Metal3  0.20
s_axis_tdata[19]  input   west   0.360     770.700  Metal3  0.20
s_axis_tlast      input   west   0.360     772.800  Metal3  0.20
s_axis_tdata[31]  input   west   0.360     774.900  Metal3  0.20
s_axis_tdata[24]  input   west   0.360     777.000  Metal3  0.20
s_axis_tdata[28]  input   west   0.360     779.100  Metal3  0.20
s_axis_tdata[23]  input   west   0.360     781.200  Metal3  0.20
s_axis_tdata[21]  input   west   0.360     783.300  Metal3  0.20
s_axis_tdata[22]  input   west   0.360     785.400  Metal3  0.20
s_axis_tdata[27]  input   west   0.360     787.500  Metal3  0.20
s_axis_tdata[26]  input   west   0.360     789.600  Metal3  0.20
s_axis_tdata[30]  input   west   0.360     791.700  Metal3  0.20
scan_in[0]        input   south  519.360   0.360    Metal4  0.20
scan_in[1]        input   south  521.760   0.360    Metal4  0.20
scan_in[2]        input   south  524.160   0.360    Metal4  0.20
scan_in[3]        input   south  526.560   0.360    Metal4  0.20
scan_in[4]        input   south  528.960   0.360    Metal4  0.20
scan_in[5]        input   south  531.360   0.360    Metal4  0.20
scan_in[6]        input   south  533.760   0.360    Metal4  0.20
scan_in[7]        input   south  536.160   0.360    Metal4  0.20
clk               input   south  735.360   0.360    Metal4  0.20
scan_en           input   south  864.960   0.360    Metal4  0.20
tck               input   south  900.960   0.360    Metal4  0.20
trst_n            input   south  903.360   0.360    Metal4  0.20
tdi               input   south  905.760   0.360    Metal4  0.20
test_mode         input   south  908.160   0.360    Metal4  0.20
rst_n             input   south  910.560   0.360    Metal4  0.20
tms               input   south  912.960   0.360    Metal4  0.20
scan_out[1]       output  south  915.360   0.360    Metal4  0.20
scan_out[2]       output  south  917.760   0.360    Metal4  0.20
scan_out[4]       output  south  920.160   0.360    Metal4  0.20
scan_out[5]       output  south  922.560   0.360    Metal4  0.20
scan_out[6]       output  south  924.960   0.360    Metal4  0.20
scan_out[7]       output  south  927.360   0.360    Metal4  0.20
scan_out[0]       output  south  929.760   0.360    Metal4  0.20
scan_out[3]       output  south  932.160   0.360    Metal4  0.20
tdo               output  south  934.560   0.360    Metal4  0.20
m_axis_tdata[3]   output  east   1941.720  594.300  Metal3  0.20
m_axis_tdata[1]   output  east   1941.720  596.400  Metal3  0.20
m_axis_tdata[48]  output  east   1941.720  598.500  Metal3  0.20
m_axis_tdata[0]   output  east   1941.720  600.600  Metal3  0.20
m_axis_tdata[62]  output  east   1941.720  602.700  Metal3  0.20
m_axis_tdata[63]  output  east   1941.720  604.800  Metal3  0.20
m_axis_tdata[35]  output  east   1941.720  606.900  Metal3  0.20
m_axis_tdata[47]  output  east   1941.720  609.000  Metal3  0.20
m_axis_tdata[6]   output  east   1941.720  613.200  Metal3  0.20
m_axis_tdata[2]   output  east   1941.720  615.300  Metal3  0.20
m_axis_tdata[4]   output  east   1941.720  619.500  Metal3  0.20
m_axis_tdata[46]  output  east   1941.720  625.800  Metal3  0.20
m_axis_tdata[5]   output  east   1941.720  627.900  Metal3  0.20
m_axis_tdata[58]  output  east   1941.720  634.200  Metal3  0.20
m_axis_tdata[34]  output  east   1941.720  636.300  Metal3  0.20
m_axis_tdata[36]  output  east   1941.720  638.400  Metal3  0.20
m_axis_tdata[37]  output  east   1941.720  644.700  Metal3  0.20
m_axis_tdata[33]  output  east   1941.720  648.900  Metal3  0.20
m_axis_tdata[38]  output  east   1941.720  651.000  Metal3  0.20
m_axis_tdata[32]  output  east   1941.720  659.400  Metal3  0.20
m_axis_tdata[39]  output  east   1941.720  663.600  Metal3  0.20
m_axis_tdata[41]  output  east   1941.720  665.700  Metal3  0.20
m_axis_tdata[45]  output  east   1941.720  667.800  Metal3  0.20
m_axis_tdata[43]  output  east   1941.720  669.900  Metal3  0.20
m_axis_tdata[7]   output  east   1941.720  672.000  Metal3  0.20
m_axis_tdata[8]   output  east   1941.720  678.300  Metal3  0.20
m_axis_tdata[40]  output  east   1941.720  680.400  Metal3  0.20
m_axis_tdata[44]  output  east   1941.720  684.600  Metal3  0.20
m_axis_tdata[42]  output  east   1941.720  686.700  Metal3  0.20
m_axis_tdata[9]   output  east   1941.720  690.900  Metal3  0.20
m_axis_tdata[11]  output  east   1941.720  695.100  Metal3  0.20
m_axis_tdata[10]  output  east   1941.720  699.300  Metal3  0.20
m_axis_tdata[29]  output  east   1941.720  701.400  Metal3  0.20
m_axis_tdata[31]  output  east   1941.720  705.600  Metal3  0.20
m_axis_tdata[12]  output  east   1941.720  707.700  Metal3  0.20
m_axis_tdata[14]  output  east   1941.720  709.800  Metal3  0.20
m_axis_tdata[17]  output  east   1941.720  711.900  Metal3  0.20
m_axis_tdata[13]  output  east   1941.720  714.000  Metal3  0.20
m_axis_tdata[16]  output  east   1941.720  716.100  Metal3  0.20
m_axis_tdata[15]  output  east   1941.720  718.200  Metal3  0.20
m_axis_tdata[30]  output  east   1941.720  720.300  Metal3  0.20
m_axis_tdata[18]  output  east   1941.720  722.400  Metal3  0.20
m_axis_tdata[19]  output  east   1941.720  724.500  Metal3  0.20
m_axis_tdata[28]  output  east   1941.720  726.600  Metal3  0.20
m_axis_tdata[20]  output  east   1941.720  728.700  Metal3  0.20
m_axis_tdata[21]  output  east   1941.720  730.800  Metal3  0.20
m_axis_tdata[22]  output  east   1941.720  732.900  Metal3  0.20
m_axis_tdata[61]  output  east   1941.720  735.000  Metal3  0.20
m_axis_tlast      output  east   1941.720  737.100  Metal3  0.20
m_axis_tdata[27]  output  east   1941.720  739.200  Metal3  0.20
m_axis_tdata[26]  output  east   1941.720  741.300  Metal3  0.20
m_axis_tdata[24]  output  east   1941.720  743.400  Metal3  0.20
m_axis_tdata[23]  output  east   1941.720  745.500  Metal3  0.20
m_axis_tdata[25]  output  east   1941.720  747.600  Metal3  0.20
m_axis_tuser[4]   output  east   1941.720  749.700  Metal3  0.20
m_axis_tdata[60]  output  east   1941.720  751.800  Metal3  0.20
m_axis_tuser[2]   output  east   1941.720  753.900  Metal3  0.20
m_axis_tready     input   east   1941.720  756.000  Metal3  0.20
m_axis_tuser[5]   output  east   1941.720  758.100  Metal3  0.20
m_axis_tvalid     output  east   1941.720  760.200  Metal3  0.20
m_axis_tuser[6]   output  east   1941.720  762.300  Metal3  0.20
m_axis_tuser[0]   output  east   1941.720  764.400  Metal3  0.20
m_axis_tuser[3]   output  east   1941.720  766.500  Metal3  0.20
m_axis_tuser[7]   output  east   1941.720  768.600  Metal3  0.20
m_axis_tuser[1]   output  east   1941.720  770.700  Metal3  0.20
m_axis_tdata[53]  output  east   1941.720  772.800  Metal3  0.20
m_axis_tdata[54]  output  east   1941.720  774.900  Metal3  0.20
m_axis_tdata[59]  output  east   1941.720  777.000  Metal3  0.20
m_axis_tdata[57]  output  east   1941.720  779.100  Metal3  0.20
m_axis_tdata[52]  output  east   1941.720  781.200  Metal3  0.20
m_axis_tdata[55]  output  east   1941.720  783.300  Metal3  0.20
m_axis_tdata[56]  output  east   1941.720  785.400  Metal3  0.20
m_axis_tdata[51]  output  east   1941.720  787.500  Metal3  0.20
m_axis_tdata[49]  output  east   1941.720  789.600  Metal3  0.20
m_axis_tdata[50]  output  east   1941.720  791.700  Metal3  0.20
================  ======  =====  ========  =======  ======  =====

Supply pins
-----------

The supply pins lie on the south and north edges and reach 12 um into the outline.

===  ======  =====  ========  ========  =========  =====
Pin  Use     Edge   x         y         Layer      Width
===  ======  =====  ========  ========  =========  =====
VDD  power   south  542.870   6.000     TopMetal2  10.00
VSS  ground  south  694.870   6.000     TopMetal2  10.00
VDD  power   south  1352.870  6.000     TopMetal2  10.00
VSS  ground  south  1423.870  6.000     TopMetal2  10.00
VDD  power   north  380.870   1381.260  TopMetal2  10.00
VSS  ground  north  451.870   1381.260  TopMetal2  10.00
VDD  power   north  947.870   1381.260  TopMetal2  10.00
VSS  ground  north  1099.870  1381.260  TopMetal2  10.00
VDD  power   north  1514.870  1381.260  TopMetal2  10.00
VSS  ground  north  1666.870  1381.260  TopMetal2  10.00
===  ======  =====  ========  ========  =========  =====

Keep-out and straps
-------------------

The keep-out spans (710.865, 705.725) to (850.865, 815.725) um, 140 x 110 um. It is a placement blockage and a routing blockage on Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1. These supply straps of the block cross it, with their centre lines in um:

=========  ==========  =======  ===  =====
Layer      Direction   Centre   Net  Width
=========  ==========  =======  ===  =====
TopMetal2  horizontal  740.880  VSS  4
TopMetal2  horizontal  748.880  VDD  4
TopMetal2  horizontal  816.480  VSS  4
=========  ==========  =======  ===  =====
