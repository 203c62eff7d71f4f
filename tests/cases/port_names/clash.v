// Seeded failing case for scripts/port_names.py: the register of bit 3 carries the port bit's
// name, and so does the internal net of bit 2. Both must be reported.
module dvu(clk, ready_in, m_axis_tdata, m_axis_tvalid);
  input clk;
  wire clk;
  input ready_in;
  wire ready_in;
  output [3:0] m_axis_tdata;
  wire [3:0] m_axis_tdata;
  output m_axis_tvalid;
  wire m_axis_tvalid;
  wire _000_;
  wire _001_;
  wire \m_axis_tdata[2] ;
  DFFHQNx1_ASAP7_75t_L \m_axis_tdata[3]  (
    .CLK(clk),
    .D(ready_in),
    .QN(_000_)
  );
  INVx1_ASAP7_75t_R _002_ (
    .A(_000_),
    .Y(m_axis_tdata[3])
  );
  DFFHQNx1_ASAP7_75t_L \m_axis_tdata_reg[1]  (
    .CLK(clk),
    .D(ready_in),
    .QN(_001_)
  );
  INVx1_ASAP7_75t_R _003_ (
    .A(_001_),
    .Y(\m_axis_tdata[2] )
  );
  BUFx2_ASAP7_75t_R _004_ (
    .A(\m_axis_tdata[2] ),
    .Y(m_axis_tdata[2])
  );
  INVx1_ASAP7_75t_R _005_ (
    .A(_001_),
    .Y(m_axis_tdata[1])
  );
  TIELOx1_ASAP7_75t_R _006_ (
    .L(m_axis_tdata[0])
  );
  TIEHIx1_ASAP7_75t_R _007_ (
    .H(m_axis_tvalid)
  );
endmodule
