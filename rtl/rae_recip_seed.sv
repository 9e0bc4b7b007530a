// Reciprocal seed table: 1/f is about (base - slope * pos / 1024) / 2^16 on segment index of [1, 2).
// Written by model/gen_recip_seed.py from model/rae_float.py; do not edit.
module rae_recip_seed (
  input  logic [4:0]  index,
  output logic [15:0] base,
  output logic [10:0] slope
);

  always_comb begin
    case (index)
      5'd0:    {base, slope} = {16'd65528, 11'd1986};
      5'd1:    {base, slope} = {16'd63543, 11'd1869};
      5'd2:    {base, slope} = {16'd61674, 11'd1762};
      5'd3:    {base, slope} = {16'd59913, 11'd1664};
      5'd4:    {base, slope} = {16'd58249, 11'd1574};
      5'd5:    {base, slope} = {16'd56675, 11'd1491};
      5'd6:    {base, slope} = {16'd55184, 11'd1415};
      5'd7:    {base, slope} = {16'd53769, 11'd1344};
      5'd8:    {base, slope} = {16'd52425, 11'd1279};
      5'd9:    {base, slope} = {16'd51146, 11'd1218};
      5'd10:   {base, slope} = {16'd49929, 11'd1161};
      5'd11:   {base, slope} = {16'd48768, 11'd1108};
      5'd12:   {base, slope} = {16'd47660, 11'd1059};
      5'd13:   {base, slope} = {16'd46601, 11'd1013};
      5'd14:   {base, slope} = {16'd45588, 11'd970};
      5'd15:   {base, slope} = {16'd44618, 11'd930};
      5'd16:   {base, slope} = {16'd43688, 11'd892};
      5'd17:   {base, slope} = {16'd42797, 11'd856};
      5'd18:   {base, slope} = {16'd41941, 11'd822};
      5'd19:   {base, slope} = {16'd41119, 11'd791};
      5'd20:   {base, slope} = {16'd40328, 11'd761};
      5'd21:   {base, slope} = {16'd39567, 11'd733};
      5'd22:   {base, slope} = {16'd38835, 11'd706};
      5'd23:   {base, slope} = {16'd38128, 11'd681};
      5'd24:   {base, slope} = {16'd37448, 11'd657};
      5'd25:   {base, slope} = {16'd36791, 11'd634};
      5'd26:   {base, slope} = {16'd36156, 11'd613};
      5'd27:   {base, slope} = {16'd35544, 11'd592};
      5'd28:   {base, slope} = {16'd34951, 11'd573};
      5'd29:   {base, slope} = {16'd34378, 11'd554};
      5'd30:   {base, slope} = {16'd33824, 11'd537};
      5'd31:   {base, slope} = {16'd33287, 11'd520};
      default: {base, slope} = {16'd0, 11'd0};
    endcase
  end

endmodule
