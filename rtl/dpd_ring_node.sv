// Register ring node

module dpd_ring_node #(
  parameter logic [7:0] NODE_ADDRESS = 8'h2D
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset_ring,
  input  logic        ring_reset_core,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        req,
  output logic [40:0] req_word,
  input  logic        ack,
  input  logic [31:0] ack_data
);

  logic ack_sync;
  logic core_ring_reset_sync;
  logic core_busy;

  // Synchronize the acknowledge, assumed high until it is seen low
  dpd_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (clk),
    .reset(reset),
    .d    (ack),
    .q    (ack_sync)
  );

  // Hold commands off until the core has seen the end of the ring reset
  dpd_sync #(
    .RESET_VALUE(1'b1)
  ) u_ring_reset_core_sync (
    .clk  (clk),
    .reset(reset),
    .d    (ring_reset_core),
    .q    (core_ring_reset_sync)
  );

  assign core_busy = core_reset_ring || core_ring_reset_sync;

  // Find the byte position in the frame
  logic in_frame_q;
  logic [2:0] byte_index_q;
  logic byte_valid;
  logic [2:0] byte_index;
  logic ours_q;
  logic addressed;

  assign byte_valid = ring_in_frame || (in_frame_q && byte_index_q != 3'd6);
  assign byte_index = ring_in_frame ? 3'd0 : byte_index_q + 3'd1;
  assign addressed = byte_valid && !ring_in_frame && ours_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame_q <= 1'b0;
      byte_index_q <= '0;
      ours_q <= 1'b0;
    end else begin
      in_frame_q <= byte_valid;
      byte_index_q <= byte_index;
      if (ring_in_frame) begin
        ours_q <= ring_in_data == NODE_ADDRESS;
      end
    end
  end

  // Decide at the command byte whether the command is held or dropped
  logic [1:0] count_q;
  logic read_outstanding_q;
  logic command_byte;
  logic command_read;
  logic drop;
  logic accepted_q;
  logic frame_read_q;
  logic [31:0] last_read_q;
  logic [31:0] read_out_q;
  logic [7:0] cmd_addr_q;
  logic [23:0] data_q;

  assign command_byte = addressed && byte_index == 3'd1;
  assign command_read = ring_in_data[0];
  assign drop = core_busy || count_q == 2'd2 || (command_read && read_outstanding_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_q <= 1'b0;
      frame_read_q <= 1'b0;
      read_out_q <= '0;
    end else if (command_byte) begin
      accepted_q <= !drop;
      frame_read_q <= command_read;
      if (command_read) begin
        read_out_q <= last_read_q;
      end
    end else if (core_busy) begin
      accepted_q <= 1'b0;
    end
  end

  // Collect the address and data bytes
  always_ff @(posedge clk) begin
    if (addressed && byte_index == 3'd2) begin
      cmd_addr_q <= ring_in_data;
    end
    if (addressed && byte_index >= 3'd3) begin
      data_q <= {data_q[15:0], ring_in_data};
    end
  end

  // Hand reads over at byte 2 and writes after byte 6
  logic push;
  logic [40:0] push_word;

  always_comb begin
    push = 1'b0;
    push_word = {1'b0, cmd_addr_q, data_q, ring_in_data};
    if (addressed && accepted_q && !core_busy) begin
      if (frame_read_q && byte_index == 3'd2) begin
        push = 1'b1;
        push_word = {1'b1, ring_in_data, 32'b0};
      end
      if (!frame_read_q && byte_index == 3'd6) begin
        push = 1'b1;
      end
    end
  end

  // Forward every byte one cycle late, marking drops and returning read data
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (command_byte) begin
      out_byte[7] = ring_in_data[7] || drop;
    end else if (addressed && frame_read_q && byte_index >= 3'd3) begin
      case (byte_index)
        3'd3: out_byte = read_out_q[31:24];
        3'd4: out_byte = read_out_q[23:16];
        3'd5: out_byte = read_out_q[15:8];
        default: out_byte = read_out_q[7:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= out_byte;
      ring_out_frame <= ring_in_frame;
    end
  end

  // Pass the held words to the core one at a time
  logic [40:0] slot1_q;
  logic pop;

  assign pop = req && ack_sync;

  always_ff @(posedge clk) begin
    if (reset || core_busy) begin
      req <= 1'b0;
      count_q <= '0;
      read_outstanding_q <= 1'b0;
    end else begin
      if (pop) begin
        req <= 1'b0;
      end else if (!req && !ack_sync && count_q != 2'd0) begin
        req <= 1'b1;
      end
      count_q <= count_q + 2'(push) - 2'(pop);
      if (push && push_word[40]) begin
        read_outstanding_q <= 1'b1;
      end else if (pop && req_word[40]) begin
        read_outstanding_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_read_q <= '0;
    end else if (pop && req_word[40]) begin
      last_read_q <= ack_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && count_q == 2'd2) begin
      req_word <= slot1_q;
    end else if (push && (count_q == 2'd0 || (pop && count_q == 2'd1))) begin
      req_word <= push_word;
    end
    if (push && ((count_q == 2'd1 && !pop) || (count_q == 2'd2 && pop))) begin
      slot1_q <= push_word;
    end
  end

endmodule
