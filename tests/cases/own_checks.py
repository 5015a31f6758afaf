#!/usr/bin/env python3
"""Bad inputs of the own checks"""

import os
import sys

# Write the small two-level design and layout that every own check must fail on
CASES = {
    "case_layout.def": """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_layout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2000 ) ;
ROW ROW_0 asap7sc7p5t 1080 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - slow_inverter INVx1_ASAP7_75t_SL + PLACED ( 1296 810 ) FS ;
    - other_inverter INVx1_ASAP7_75t_SL + PLACED ( 1512 810 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1944 540 ) N ;
END COMPONENTS
END DESIGN
""",
    # The partition clocks its flop through a buffer, a clock gate and two
    # inverters, and only the last clock net is slow.
    "case_part.spef": """\
*SPEF "IEEE 1481-1998"
*DESIGN "case_part"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
d I
q O

*D_NET clk 0.001
*CONN
*P clk I
*I clock_buffer:A I
*CAP
1 clk:1 0.001
*RES
1 clk clk:1 10
2 clk:1 clock_buffer:A 10
*END

*D_NET clk_buffered 0.001
*CONN
*I clock_buffer:Y O
*I clock_gate:CLK I
*CAP
1 clk_buffered:1 0.001
*RES
1 clock_buffer:Y clk_buffered:1 10
2 clk_buffered:1 clock_gate:CLK 10
*END

*D_NET clk_gated 0.001
*CONN
*I clock_gate:GCLK O
*I clock_inverter:A I
*CAP
1 clk_gated:1 0.001
*RES
1 clock_gate:GCLK clk_gated:1 10
2 clk_gated:1 clock_inverter:A 10
*END

*D_NET clk_inverted 0.001
*CONN
*I clock_inverter:Y O
*I clock_driver:A I
*CAP
1 clk_inverted:1 0.001
*RES
1 clock_inverter:Y clk_inverted:1 10
2 clk_inverted:1 clock_driver:A 10
*END

*D_NET clk_local 0.6
*CONN
*I clock_driver:Y O
*I capture:CLK I
*CAP
1 clk_local:1 0.6
*RES
1 clock_driver:Y clk_local:1 200
2 clk_local:1 capture:CLK 200
*END

*D_NET d 0.001
*CONN
*P d I
*I capture:D I
*I clock_gate:ENA I
*CAP
1 d:1 0.001
*RES
1 d d:1 10
2 d:1 capture:D 10
3 d:1 clock_gate:ENA 10
*END

*D_NET q 0.001
*CONN
*I capture:QN O
*P q O
*CAP
1 q:1 0.001
*RES
1 capture:QN q:1 10
2 q:1 q 10
*END
""",
    "case_part.v": """\
module case_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_buffered;
  wire clk_gated;
  wire clk_inverted;
  wire clk_local;
  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_buffered), .ENA(d), .SE(1'b0), .GCLK(clk_gated));
  INVx2_ASAP7_75t_R clock_inverter (.A(clk_gated), .Y(clk_inverted));
  INVx2_ASAP7_75t_R clock_driver (.A(clk_inverted), .Y(clk_local));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_local), .D(d), .QN(q));
endmodule
""",
    "case_top.sdc": """\
# Failing case constraints

# Ask for a period and a hold margin that no path meets
create_clock -name clk -period 30 [get_ports clk]
set_clock_uncertainty -hold 200 [get_clocks clk]

# Time the ports from the clock edge
set_input_delay -clock clk 0 [get_ports din]
set_output_delay -clock clk 0 [get_ports dout]
""",
    "case_virtual.sdc": """\
# Clock without a source

# Leave the clock virtual, so that no clock net can be traced
create_clock -name clk -period 30
set_input_delay -clock clk 0 [get_ports din]
set_output_delay -clock clk 0 [get_ports dout]
""",
    "case_top.spef": """\
*SPEF "IEEE 1481-1998"
*DESIGN "case_top"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
din I
dout O

*D_NET clk 0.002
*CONN
*P clk I
*I launch:CLK I
*I u_part:clk I
*CAP
1 clk:1 0.002
*RES
1 clk clk:1 10
2 clk:1 launch:CLK 10
3 clk:1 u_part:clk 10
*END

*D_NET din 0.001
*CONN
*P din I
*I launch:D I
*CAP
1 din:1 0.001
*RES
1 din din:1 10
2 din:1 launch:D 10
*END

*D_NET n1 0.001
*CONN
*I launch:QN O
*I u_part:d I
*CAP
1 n1:1 0.001
*RES
1 launch:QN n1:1 10
2 n1:1 u_part:d 10
*END

*D_NET dout 0.001
*CONN
*I u_part:q O
*P dout O
*CAP
1 dout:1 0.001
*RES
1 u_part:q dout:1 10
2 dout:1 dout 10
*END
""",
    "case_top.v": """\
module case_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire n1;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(din), .QN(n1));
  case_part u_part (.clk(clk), .d(n1), .q(dout));
endmodule
""",
}


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, text in CASES.items():
        with open(os.path.join(folder, name), "w") as target:
            target.write(text)
    print(f"wrote {len(CASES)} bad inputs to {folder}")


if __name__ == "__main__":
    main()
