// Input link capture
module link_rx (
  input  logic        clk,
  input  logic        clk_n,
  input  logic        rst_n,
  input  logic        ready_rst_n,
  input  logic [11:0] li_data,
  input  logic        li_valid,
  input  logic        li_line,
  input  logic        li_page,
  input  logic        hold_ready,
  output logic        wr_valid,
  output logic [25:0] wr_data,
  input  logic [4:0]  wr_free,
  input  logic        wr_alive,
  output logic        li_ready,
  output logic        overrun_toggle
);

  logic        capture_valid;
  logic        capture_line;
  logic        capture_page;
  logic [11:0] capture_high;
  logic [11:0] capture_low;
  logic        hold_sync;
  logic [4:0]  room_needed;
  logic        room;

  // Capture at the rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= li_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_line <= li_line;
    capture_page <= li_page;
    capture_high <= li_data;
  end

  // Capture at the falling edge
  always_ff @(posedge clk_n) begin
    capture_low <= li_data;
  end

  // Assemble the pixel for the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= {capture_page, capture_line, capture_high, capture_low};
  end

  // Drop a pixel that finds the FIFO full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_toggle <= 1'b0;
    end else if (wr_valid && wr_alive && wr_free == 5'd0) begin
      overrun_toggle <= !overrun_toggle;
    end
  end

  // Synchronize the BIST hold
  sync_2ff #(
    .WIDTH(1)
  ) u_hold_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hold_ready),
    .q    (hold_sync)
  );

  // Count the two pixels in capture and assembly against the free entries,
  // because the FIFO has not seen them yet.
  assign room_needed = 5'd10 + {4'd0, capture_valid} + {4'd0, wr_valid};
  assign room        = wr_free >= room_needed;

  // Ready
  // Clear it with the FIFO's write side, which every reset of this side reaches, because wr_alive would
  // tell it only at the next clock edge and the clock may be stopped.
  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      li_ready <= 1'b0;
    end else begin
      li_ready <= wr_alive && room && !hold_sync;
    end
  end

endmodule
