// Behavioral models of the kit's LVT and SLVT cells, for the scan shift simulation of the final netlists.
`define LOGIC_CELL(name, ports, body) \
  module name``_ASAP7_75t_L ports; body endmodule \
  module name``_ASAP7_75t_SL ports; body endmodule

// LOGIC
`LOGIC_CELL(A2O1A1Ixp33, (input A1, A2, B, C, output Y), assign Y = ~(((A1 & A2) | B) & C);)

`LOGIC_CELL(A2O1A1O1Ixp25, (input A1, A2, B, C, D, output Y), assign Y = ~((((A1 & A2) | B) & C) | D);)

`LOGIC_CELL(AND2x2, (input A, B, output Y), assign Y = A & B;)
`LOGIC_CELL(AND2x4, (input A, B, output Y), assign Y = A & B;)
`LOGIC_CELL(AND2x6, (input A, B, output Y), assign Y = A & B;)
`LOGIC_CELL(AND3x1, (input A, B, C, output Y), assign Y = A & B & C;)
`LOGIC_CELL(AND3x2, (input A, B, C, output Y), assign Y = A & B & C;)
`LOGIC_CELL(AND3x4, (input A, B, C, output Y), assign Y = A & B & C;)
`LOGIC_CELL(AND4x1, (input A, B, C, D, output Y), assign Y = A & B & C & D;)
`LOGIC_CELL(AND4x2, (input A, B, C, D, output Y), assign Y = A & B & C & D;)
`LOGIC_CELL(AND5x1, (input A, B, C, D, E, output Y), assign Y = A & B & C & D & E;)
`LOGIC_CELL(AND5x2, (input A, B, C, D, E, output Y), assign Y = A & B & C & D & E;)

`LOGIC_CELL(AO21x1, (input A1, A2, B, output Y), assign Y = (A1 & A2) | B;)
`LOGIC_CELL(AO21x2, (input A1, A2, B, output Y), assign Y = (A1 & A2) | B;)
`LOGIC_CELL(AO211x2, (input A1, A2, B, C, output Y), assign Y = (A1 & A2) | B | C;)
`LOGIC_CELL(AO22x1, (input A1, A2, B1, B2, output Y), assign Y = (A1 & A2) | (B1 & B2);)
`LOGIC_CELL(AO22x2, (input A1, A2, B1, B2, output Y), assign Y = (A1 & A2) | (B1 & B2);)
`LOGIC_CELL(AO221x1, (input A1, A2, B1, B2, C, output Y), assign Y = (A1 & A2) | (B1 & B2) | C;)
`LOGIC_CELL(AO221x2, (input A1, A2, B1, B2, C, output Y), assign Y = (A1 & A2) | (B1 & B2) | C;)
`LOGIC_CELL(AO222x2, (input A1, A2, B1, B2, C1, C2, output Y), assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);)
`LOGIC_CELL(AO31x2, (input A1, A2, A3, B, output Y), assign Y = (A1 & A2 & A3) | B;)
`LOGIC_CELL(AO32x1, (input A1, A2, A3, B1, B2, output Y), assign Y = (A1 & A2 & A3) | (B1 & B2);)
`LOGIC_CELL(AO32x2, (input A1, A2, A3, B1, B2, output Y), assign Y = (A1 & A2 & A3) | (B1 & B2);)
`LOGIC_CELL(AO322x2, (input A1, A2, A3, B1, B2, C1, C2, output Y), assign Y = (A1 & A2 & A3) | (B1 & B2) | (C1 & C2);)
`LOGIC_CELL(AO33x2, (input A1, A2, A3, B1, B2, B3, output Y), assign Y = (A1 & A2 & A3) | (B1 & B2 & B3);)
`LOGIC_CELL(AO331x1, (input A1, A2, A3, B1, B2, B3, C, output Y), assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | C;)
`LOGIC_CELL(AO331x2, (input A1, A2, A3, B1, B2, B3, C, output Y), assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | C;)
`LOGIC_CELL(AO332x1, (input A1, A2, A3, B1, B2, B3, C1, C2, output Y), assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2);)
`LOGIC_CELL(AO332x2, (input A1, A2, A3, B1, B2, B3, C1, C2, output Y), assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2);)
`LOGIC_CELL(AO333x1, (input A1, A2, A3, B1, B2, B3, C1, C2, C3, output Y), assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2 & C3);)
`LOGIC_CELL(AO333x2, (input A1, A2, A3, B1, B2, B3, C1, C2, C3, output Y), assign Y = (A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2 & C3);)

`LOGIC_CELL(AOI21x1, (input A1, A2, B, output Y), assign Y = ~((A1 & A2) | B);)
`LOGIC_CELL(AOI21xp33, (input A1, A2, B, output Y), assign Y = ~((A1 & A2) | B);)
`LOGIC_CELL(AOI21xp5, (input A1, A2, B, output Y), assign Y = ~((A1 & A2) | B);)
`LOGIC_CELL(AOI211x1, (input A1, A2, B, C, output Y), assign Y = ~((A1 & A2) | B | C);)
`LOGIC_CELL(AOI211xp5, (input A1, A2, B, C, output Y), assign Y = ~((A1 & A2) | B | C);)
`LOGIC_CELL(AOI22x1, (input A1, A2, B1, B2, output Y), assign Y = ~((A1 & A2) | (B1 & B2));)
`LOGIC_CELL(AOI22xp33, (input A1, A2, B1, B2, output Y), assign Y = ~((A1 & A2) | (B1 & B2));)
`LOGIC_CELL(AOI22xp5, (input A1, A2, B1, B2, output Y), assign Y = ~((A1 & A2) | (B1 & B2));)
`LOGIC_CELL(AOI221x1, (input A1, A2, B1, B2, C, output Y), assign Y = ~((A1 & A2) | (B1 & B2) | C);)
`LOGIC_CELL(AOI221xp5, (input A1, A2, B1, B2, C, output Y), assign Y = ~((A1 & A2) | (B1 & B2) | C);)
`LOGIC_CELL(AOI222xp33, (input A1, A2, B1, B2, C1, C2, output Y), assign Y = ~((A1 & A2) | (B1 & B2) | (C1 & C2));)
`LOGIC_CELL(AOI31xp33, (input A1, A2, A3, B, output Y), assign Y = ~((A1 & A2 & A3) | B);)
`LOGIC_CELL(AOI31xp67, (input A1, A2, A3, B, output Y), assign Y = ~((A1 & A2 & A3) | B);)
`LOGIC_CELL(AOI311xp33, (input A1, A2, A3, B, C, output Y), assign Y = ~((A1 & A2 & A3) | B | C);)
`LOGIC_CELL(AOI32xp33, (input A1, A2, A3, B1, B2, output Y), assign Y = ~((A1 & A2 & A3) | (B1 & B2));)
`LOGIC_CELL(AOI321xp33, (input A1, A2, A3, B1, B2, C, output Y), assign Y = ~((A1 & A2 & A3) | (B1 & B2) | C);)
`LOGIC_CELL(AOI322xp5, (input A1, A2, A3, B1, B2, C1, C2, output Y), assign Y = ~((A1 & A2 & A3) | (B1 & B2) | (C1 & C2));)
`LOGIC_CELL(AOI33xp33, (input A1, A2, A3, B1, B2, B3, output Y), assign Y = ~((A1 & A2 & A3) | (B1 & B2 & B3));)
`LOGIC_CELL(AOI331xp33, (input A1, A2, A3, B1, B2, B3, C1, output Y), assign Y = ~((A1 & A2 & A3) | (B1 & B2 & B3) | C1);)
`LOGIC_CELL(AOI332xp33, (input A1, A2, A3, B1, B2, B3, C1, C2, output Y), assign Y = ~((A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2));)
`LOGIC_CELL(AOI333xp33, (input A1, A2, A3, B1, B2, B3, C1, C2, C3, output Y), assign Y = ~((A1 & A2 & A3) | (B1 & B2 & B3) | (C1 & C2 & C3));)

`LOGIC_CELL(BUFx10, (input A, output Y), assign Y = A;)
`LOGIC_CELL(BUFx12, (input A, output Y), assign Y = A;)
`LOGIC_CELL(BUFx12f, (input A, output Y), assign Y = A;)
`LOGIC_CELL(BUFx16f, (input A, output Y), assign Y = A;)
`LOGIC_CELL(BUFx2, (input A, output Y), assign Y = A;)
`LOGIC_CELL(BUFx24, (input A, output Y), assign Y = A;)
`LOGIC_CELL(BUFx3, (input A, output Y), assign Y = A;)
`LOGIC_CELL(BUFx4, (input A, output Y), assign Y = A;)
`LOGIC_CELL(BUFx4f, (input A, output Y), assign Y = A;)
`LOGIC_CELL(BUFx5, (input A, output Y), assign Y = A;)
`LOGIC_CELL(BUFx6f, (input A, output Y), assign Y = A;)
`LOGIC_CELL(BUFx8, (input A, output Y), assign Y = A;)

`LOGIC_CELL(CKINVDCx10, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(CKINVDCx11, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(CKINVDCx12, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(CKINVDCx14, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(CKINVDCx16, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(CKINVDCx20, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(CKINVDCx5p33, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(CKINVDCx6p67, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(CKINVDCx8, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(CKINVDCx9p33, (input A, output Y), assign Y = ~A;)

`LOGIC_CELL(FAx1, (input A, B, CI, output CON, SN), assign CON = ~((A & B) | (A & CI) | (B & CI)); assign SN = ~(A ^ B ^ CI);)

`LOGIC_CELL(HAxp5, (input A, B, output CON, SN), assign CON = ~(A & B); assign SN = ~(A ^ B);)

`LOGIC_CELL(HB1xp67, (input A, output Y), assign Y = A;)
`LOGIC_CELL(HB2xp67, (input A, output Y), assign Y = A;)
`LOGIC_CELL(HB3xp67, (input A, output Y), assign Y = A;)
`LOGIC_CELL(HB4xp67, (input A, output Y), assign Y = A;)

`LOGIC_CELL(INVx1, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(INVx11, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(INVx13, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(INVx2, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(INVx3, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(INVx4, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(INVx5, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(INVx6, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(INVx8, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(INVxp33, (input A, output Y), assign Y = ~A;)
`LOGIC_CELL(INVxp67, (input A, output Y), assign Y = ~A;)

`LOGIC_CELL(MAJx2, (input A, B, C, output Y), assign Y = (A & B) | (A & C) | (B & C);)
`LOGIC_CELL(MAJx3, (input A, B, C, output Y), assign Y = (A & B) | (A & C) | (B & C);)

`LOGIC_CELL(MAJIxp5, (input A, B, C, output Y), assign Y = ~((A & B) | (A & C) | (B & C));)

`LOGIC_CELL(NAND2x1, (input A, B, output Y), assign Y = ~(A & B);)
`LOGIC_CELL(NAND2x1p5, (input A, B, output Y), assign Y = ~(A & B);)
`LOGIC_CELL(NAND2x2, (input A, B, output Y), assign Y = ~(A & B);)
`LOGIC_CELL(NAND2xp33, (input A, B, output Y), assign Y = ~(A & B);)
`LOGIC_CELL(NAND2xp5, (input A, B, output Y), assign Y = ~(A & B);)
`LOGIC_CELL(NAND2xp67, (input A, B, output Y), assign Y = ~(A & B);)
`LOGIC_CELL(NAND3x1, (input A, B, C, output Y), assign Y = ~(A & B & C);)
`LOGIC_CELL(NAND3x2, (input A, B, C, output Y), assign Y = ~(A & B & C);)
`LOGIC_CELL(NAND3xp33, (input A, B, C, output Y), assign Y = ~(A & B & C);)
`LOGIC_CELL(NAND4xp25, (input A, B, C, D, output Y), assign Y = ~(A & B & C & D);)
`LOGIC_CELL(NAND4xp75, (input A, B, C, D, output Y), assign Y = ~(A & B & C & D);)
`LOGIC_CELL(NAND5xp2, (input A, B, C, D, E, output Y), assign Y = ~(A & B & C & D & E);)

`LOGIC_CELL(NOR2x1, (input A, B, output Y), assign Y = ~(A | B);)
`LOGIC_CELL(NOR2x1p5, (input A, B, output Y), assign Y = ~(A | B);)
`LOGIC_CELL(NOR2x2, (input A, B, output Y), assign Y = ~(A | B);)
`LOGIC_CELL(NOR2xp33, (input A, B, output Y), assign Y = ~(A | B);)
`LOGIC_CELL(NOR2xp67, (input A, B, output Y), assign Y = ~(A | B);)
`LOGIC_CELL(NOR3x1, (input A, B, C, output Y), assign Y = ~(A | B | C);)
`LOGIC_CELL(NOR3x2, (input A, B, C, output Y), assign Y = ~(A | B | C);)
`LOGIC_CELL(NOR3xp33, (input A, B, C, output Y), assign Y = ~(A | B | C);)
`LOGIC_CELL(NOR4xp25, (input A, B, C, D, output Y), assign Y = ~(A | B | C | D);)
`LOGIC_CELL(NOR4xp75, (input A, B, C, D, output Y), assign Y = ~(A | B | C | D);)
`LOGIC_CELL(NOR5xp2, (input A, B, C, D, E, output Y), assign Y = ~(A | B | C | D | E);)

`LOGIC_CELL(O2A1O1Ixp33, (input A1, A2, B, C, output Y), assign Y = ~(((A1 | A2) & B) | C);)
`LOGIC_CELL(O2A1O1Ixp5, (input A1, A2, B, C, output Y), assign Y = ~(((A1 | A2) & B) | C);)

`LOGIC_CELL(OA21x2, (input A1, A2, B, output Y), assign Y = (A1 | A2) & B;)
`LOGIC_CELL(OA211x2, (input A1, A2, B, C, output Y), assign Y = (A1 | A2) & B & C;)
`LOGIC_CELL(OA22x2, (input A1, A2, B1, B2, output Y), assign Y = (A1 | A2) & (B1 | B2);)
`LOGIC_CELL(OA221x2, (input A1, A2, B1, B2, C, output Y), assign Y = (A1 | A2) & (B1 | B2) & C;)
`LOGIC_CELL(OA222x2, (input A1, A2, B1, B2, C1, C2, output Y), assign Y = (A1 | A2) & (B1 | B2) & (C1 | C2);)
`LOGIC_CELL(OA31x2, (input A1, A2, A3, B1, output Y), assign Y = (A1 | A2 | A3) & B1;)
`LOGIC_CELL(OA33x2, (input A1, A2, A3, B1, B2, B3, output Y), assign Y = (A1 | A2 | A3) & (B1 | B2 | B3);)
`LOGIC_CELL(OA331x1, (input A1, A2, A3, B1, B2, B3, C1, output Y), assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & C1;)
`LOGIC_CELL(OA331x2, (input A1, A2, A3, B1, B2, B3, C1, output Y), assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & C1;)
`LOGIC_CELL(OA332x1, (input A1, A2, A3, B1, B2, B3, C1, C2, output Y), assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2);)
`LOGIC_CELL(OA332x2, (input A1, A2, A3, B1, B2, B3, C1, C2, output Y), assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2);)
`LOGIC_CELL(OA333x1, (input A1, A2, A3, B1, B2, B3, C1, C2, C3, output Y), assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2 | C3);)
`LOGIC_CELL(OA333x2, (input A1, A2, A3, B1, B2, B3, C1, C2, C3, output Y), assign Y = (A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2 | C3);)

`LOGIC_CELL(OAI21x1, (input A1, A2, B, output Y), assign Y = ~((A1 | A2) & B);)
`LOGIC_CELL(OAI21xp33, (input A1, A2, B, output Y), assign Y = ~((A1 | A2) & B);)
`LOGIC_CELL(OAI21xp5, (input A1, A2, B, output Y), assign Y = ~((A1 | A2) & B);)
`LOGIC_CELL(OAI211xp5, (input A1, A2, B, C, output Y), assign Y = ~((A1 | A2) & B & C);)
`LOGIC_CELL(OAI22x1, (input A1, A2, B1, B2, output Y), assign Y = ~((A1 | A2) & (B1 | B2));)
`LOGIC_CELL(OAI22xp33, (input A1, A2, B1, B2, output Y), assign Y = ~((A1 | A2) & (B1 | B2));)
`LOGIC_CELL(OAI22xp5, (input A1, A2, B1, B2, output Y), assign Y = ~((A1 | A2) & (B1 | B2));)
`LOGIC_CELL(OAI221xp5, (input A1, A2, B1, B2, C, output Y), assign Y = ~((A1 | A2) & (B1 | B2) & C);)
`LOGIC_CELL(OAI222xp33, (input A1, A2, B1, B2, C1, C2, output Y), assign Y = ~((A1 | A2) & (B1 | B2) & (C1 | C2));)
`LOGIC_CELL(OAI31xp33, (input A1, A2, A3, B, output Y), assign Y = ~((A1 | A2 | A3) & B);)
`LOGIC_CELL(OAI31xp67, (input A1, A2, A3, B, output Y), assign Y = ~((A1 | A2 | A3) & B);)
`LOGIC_CELL(OAI311xp33, (input A1, A2, A3, B1, C1, output Y), assign Y = ~((A1 | A2 | A3) & B1 & C1);)
`LOGIC_CELL(OAI32xp33, (input A1, A2, A3, B1, B2, output Y), assign Y = ~((A1 | A2 | A3) & (B1 | B2));)
`LOGIC_CELL(OAI321xp33, (input A1, A2, A3, B1, B2, C, output Y), assign Y = ~((A1 | A2 | A3) & (B1 | B2) & C);)
`LOGIC_CELL(OAI322xp33, (input A1, A2, A3, B1, B2, C1, C2, output Y), assign Y = ~((A1 | A2 | A3) & (B1 | B2) & (C1 | C2));)
`LOGIC_CELL(OAI33xp33, (input A1, A2, A3, B1, B2, B3, output Y), assign Y = ~((A1 | A2 | A3) & (B1 | B2 | B3));)
`LOGIC_CELL(OAI331xp33, (input A1, A2, A3, B1, B2, B3, C1, output Y), assign Y = ~((A1 | A2 | A3) & (B1 | B2 | B3) & C1);)
`LOGIC_CELL(OAI332xp33, (input A1, A2, A3, B1, B2, B3, C1, C2, output Y), assign Y = ~((A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2));)
`LOGIC_CELL(OAI333xp33, (input A1, A2, A3, B1, B2, B3, C1, C2, C3, output Y), assign Y = ~((A1 | A2 | A3) & (B1 | B2 | B3) & (C1 | C2 | C3));)

`LOGIC_CELL(OR2x2, (input A, B, output Y), assign Y = A | B;)
`LOGIC_CELL(OR2x4, (input A, B, output Y), assign Y = A | B;)
`LOGIC_CELL(OR2x6, (input A, B, output Y), assign Y = A | B;)
`LOGIC_CELL(OR3x1, (input A, B, C, output Y), assign Y = A | B | C;)
`LOGIC_CELL(OR3x2, (input A, B, C, output Y), assign Y = A | B | C;)
`LOGIC_CELL(OR3x4, (input A, B, C, output Y), assign Y = A | B | C;)
`LOGIC_CELL(OR4x1, (input A, B, C, D, output Y), assign Y = A | B | C | D;)
`LOGIC_CELL(OR4x2, (input A, B, C, D, output Y), assign Y = A | B | C | D;)
`LOGIC_CELL(OR5x1, (input A, B, C, D, E, output Y), assign Y = A | B | C | D | E;)
`LOGIC_CELL(OR5x2, (input A, B, C, D, E, output Y), assign Y = A | B | C | D | E;)

`LOGIC_CELL(XNOR2x1, (input A, B, output Y), assign Y = ~(A ^ B);)
`LOGIC_CELL(XNOR2x2, (input A, B, output Y), assign Y = ~(A ^ B);)
`LOGIC_CELL(XNOR2xp5, (input A, B, output Y), assign Y = ~(A ^ B);)

`LOGIC_CELL(XOR2x1, (input A, B, output Y), assign Y = A ^ B;)
`LOGIC_CELL(XOR2x2, (input A, B, output Y), assign Y = A ^ B;)
`LOGIC_CELL(XOR2xp5, (input A, B, output Y), assign Y = A ^ B;)

`LOGIC_CELL(TIEHIx1, (output H), assign H = 1'b1;)
`LOGIC_CELL(TIELOx1, (output L), assign L = 1'b0;)

// FLIP-FLOPS
// Only the LVT library holds sequential cells.
`define SCAN_FLOP(name, edge_name) \
  module name``_ASAP7_75t_L (input CLK, D, SE, SI, output QN); \
    reg state; \
    always @(edge_name CLK) state <= SE ? SI : D; \
    assign QN = ~state; \
  endmodule

`SCAN_FLOP(SDFHx1, posedge)
`SCAN_FLOP(SDFHx2, posedge)
`SCAN_FLOP(SDFHx3, posedge)
`SCAN_FLOP(SDFHx4, posedge)
`SCAN_FLOP(SDFLx1, negedge)
`SCAN_FLOP(SDFLx2, negedge)
`SCAN_FLOP(SDFLx3, negedge)
`SCAN_FLOP(SDFLx4, negedge)

`define PLAIN_FLOP(name, edge_name, output_name, polarity) \
  module name``_ASAP7_75t_L (input CLK, D, output output_name); \
    reg state; \
    always @(edge_name CLK) state <= D; \
    assign output_name = polarity state; \
  endmodule

`PLAIN_FLOP(DFFHQNx1, posedge, QN, ~)
`PLAIN_FLOP(DFFHQNx2, posedge, QN, ~)
`PLAIN_FLOP(DFFHQNx3, posedge, QN, ~)
`PLAIN_FLOP(DFFHQx4, posedge, Q, )
`PLAIN_FLOP(DFFLQNx1, negedge, QN, ~)
`PLAIN_FLOP(DFFLQNx2, negedge, QN, ~)
`PLAIN_FLOP(DFFLQNx3, negedge, QN, ~)
`PLAIN_FLOP(DFFLQx4, negedge, Q, )

// With both SETN and RESETN low the output is set, as in the library.
module DFFASRHQNx1_ASAP7_75t_L (input CLK, D, RESETN, SETN, output QN);
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  assign QN = ~state;
endmodule

// LATCHES
`define LATCH(name, open_level) \
  module name``_ASAP7_75t_L (input CLK, D, output reg Q); \
    always @(CLK or D) if (CLK == open_level) Q = D; \
  endmodule

`LATCH(DHLx1, 1'b1)
`LATCH(DHLx2, 1'b1)
`LATCH(DHLx3, 1'b1)
`LATCH(DLLx1, 1'b0)
`LATCH(DLLx2, 1'b0)
`LATCH(DLLx3, 1'b0)

// CLOCK GATES
`define CLOCK_GATE(name) \
  module name``_ASAP7_75t_L (input CLK, ENA, SE, output GCLK); \
    reg open; \
    always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; \
    assign GCLK = CLK & open; \
  endmodule

`CLOCK_GATE(ICGx1)
`CLOCK_GATE(ICGx2)
`CLOCK_GATE(ICGx2p67DC)
`CLOCK_GATE(ICGx3)
`CLOCK_GATE(ICGx4)
`CLOCK_GATE(ICGx4DC)
`CLOCK_GATE(ICGx5)
`CLOCK_GATE(ICGx5p33DC)
`CLOCK_GATE(ICGx6p67DC)
`CLOCK_GATE(ICGx8DC)
