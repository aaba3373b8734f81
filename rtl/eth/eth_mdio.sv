module eth_mdio #(
  parameter int HALF_PERIOD = 20
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  output logic        busy,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int COUNT_WIDTH = $clog2(HALF_PERIOD);

  logic [63:0] frame;
  logic [5:0] slot;
  logic [COUNT_WIDTH-1:0] count;
  logic reading;
  logic leading;
  logic flushed;
  logic mdio_synced;

  eth_sync mdio_sync (.clk, .rst, .in(mdio_in), .out(mdio_synced));

  // The first frame after a reset gets 32 more preamble bits, so that a PHY still inside a frame that
  // the reset cut takes them as the rest of that frame and then sees a whole preamble.

  // slot: mdc low half then high half, the output changes as mdc falls
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame <= '0;
      slot <= '0;
      count <= '0;
      reading <= 1'b0;
      leading <= 1'b0;
      flushed <= 1'b0;
      busy <= 1'b0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_enable <= 1'b0;
      read_data <= '0;
    end else if (!busy) begin
      mdc <= 1'b0;
      mdio_enable <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        reading <= !write;
        leading <= !flushed;
        flushed <= 1'b1;
        frame <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy_address, register_address, 2'b10, write_data};
        slot <= '0;
        count <= '0;
      end
    end else begin
      count <= count + 1'b1;
      if (count == COUNT_WIDTH'(0) && !mdc) begin
        mdio_out <= leading || frame[63];
        mdio_enable <= !(reading && slot >= 6'd46);
      end
      if (count == COUNT_WIDTH'(HALF_PERIOD - 1)) begin
        count <= '0;
        mdc <= !mdc;
        if (!mdc) begin
          if (reading && slot >= 6'd48)
            read_data <= {read_data[14:0], mdio_synced};
        end else if (leading) begin
          slot <= slot + 1'b1;
          if (slot == 6'd31) begin
            leading <= 1'b0;
            slot <= '0;
          end
        end else begin
          frame <= frame << 1;
          slot <= slot + 1'b1;
          if (slot == 6'd63)
            busy <= 1'b0;
        end
      end
    end

endmodule
