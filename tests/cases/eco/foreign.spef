*SPEF "ieee 1481-1999"
*DESIGN "penobscot_sqm"
*DATE "foreign layout"
*VENDOR "test case"
*PROGRAM "hand-written"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 core_clk

*PORTS
core_clk I

*D_NET *1 0.0100
*CONN
*P *1 I
*CAP
1 *1 0.0100
*END
