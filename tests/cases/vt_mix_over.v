// Netlist with 3 SLVT cells out of 5, over the 35% share that the Vt-mix check allows.
module vt_mix_over (input a, input b, output y);
  wire n1, n2, n3, n4;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inverter (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inverter_lvt (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buffer_lvt (.A(n4), .Y(y));
endmodule
