// Activation input with pin registers, skid buffer, tile framing and admission.
module fmc_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         act_valid,
  output logic         act_ready,
  input  logic [255:0] act_data,
  input  logic         act_last,

  input  logic         configured,
  input  logic         close_request,
  input  logic         credit_ok,
  input  logic         index_ok,
  output logic         at_boundary,
  output logic         admit,
  output logic         framing_error,

  output logic         issue_valid,
  output logic         issue_last,
  output logic [255:0] issue_data
);

  // PIN REGISTERS
  logic         pin_valid;
  logic         pin_last;
  logic [255:0] pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
    end else begin
      pin_valid <= act_valid & act_ready;
      pin_last <= act_last;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= act_data;
  end

  // SKID BUFFER
  logic         skid_last [2];
  logic [255:0] skid_data [2];
  logic [1:0]   skid_count;
  logic         skid_write;
  logic         skid_read;

  logic         head_valid;
  logic         head_last;
  logic [255:0] head_data;
  logic         pop;
  logic         push;
  logic [1:0]   skid_count_next;

  assign head_valid = pin_valid | (skid_count != 2'd0);
  assign head_last = (skid_count != 2'd0) ? skid_last[skid_read] : pin_last;
  assign head_data = (skid_count != 2'd0) ? skid_data[skid_read] : pin_data;

  assign push = pin_valid & ~(pop & (skid_count == 2'd0));
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop & (skid_count != 2'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        skid_write <= ~skid_write;
      end
      if (pop && skid_count != 2'd0) begin
        skid_read <= ~skid_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_last[skid_write] <= pin_last;
      skid_data[skid_write] <= pin_data;
    end
  end

  // ADMISSION
  logic admit_ok;
  logic admit_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_ok <= 1'b0;
    end else begin
      admit_ok <= configured & credit_ok & index_ok;
    end
  end

  assign admit_open = admit_ok & ~close_request;

  // ISSUE FRAMING
  logic [5:0] issue_position;
  logic       dropping;
  logic       padding;
  logic       take;

  assign take = head_valid & ~padding & (dropping | (issue_position != 6'd0) | admit_open);
  assign pop = take;
  assign admit = take & ~dropping & (issue_position == 6'd0);
  assign at_boundary = (issue_position == 6'd0) & ~padding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_position <= 6'd0;
      dropping <= 1'b0;
      padding <= 1'b0;
      framing_error <= 1'b0;
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      framing_error <= 1'b0;
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
      if (padding) begin
        issue_valid <= 1'b1;
        issue_position <= issue_position + 6'd1;
        if (issue_position == 6'd63) begin
          issue_last <= 1'b1;
          padding <= 1'b0;
        end
      end else if (take && dropping) begin
        if (head_last) begin
          dropping <= 1'b0;
        end
      end else if (take) begin
        issue_valid <= 1'b1;
        issue_position <= issue_position + 6'd1;
        if (issue_position == 6'd63) begin
          issue_last <= 1'b1;
          if (!head_last) begin
            dropping <= 1'b1;
            framing_error <= 1'b1;
          end
        end else if (head_last) begin
          padding <= 1'b1;
          framing_error <= 1'b1;
        end
      end
    end
  end

  // Padded pixels are zero, so the data register loads zero rather than holding stale data.
  always_ff @(posedge clk) begin
    if (padding) begin
      issue_data <= '0;
    end else if (take && !dropping) begin
      issue_data <= head_data;
    end
  end

  // ACCEPT-SIDE FRAMING
  // The port follows the framing of accepted beats itself, so that act_ready closes before the
  // first beat of a tile that cannot be admitted and for the whole of a padding run. The framing
  // is kept one beat behind, from the pin registers. Only the last mux before act_ready and
  // pad_pending sees the beat accepted at the current edge, to keep the west input paths short.
  logic [5:0] accept_position;
  logic       accept_dropping;
  logic [5:0] current_position;                 // position of a beat accepted at this edge
  logic       current_dropping;
  logic       early_possible;
  logic       pad_pending;
  logic       pad_hold;
  logic       room;
  logic       ready_with_last;
  logic       ready_with_beat;
  logic       ready_without_beat;

  always_comb begin
    current_position = accept_position;
    current_dropping = accept_dropping;
    if (pin_valid) begin
      if (accept_dropping) begin
        if (pin_last) begin
          current_dropping = 1'b0;
        end
      end else if (accept_position == 6'd63) begin
        current_position = 6'd0;
        current_dropping = ~pin_last;
      end else if (pin_last) begin
        current_position = 6'd0;
      end else begin
        current_position = accept_position + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_position <= 6'd0;
      accept_dropping <= 1'b0;
    end else begin
      accept_position <= current_position;
      accept_dropping <= current_dropping;
    end
  end

  assign early_possible = ~current_dropping & (current_position != 6'd63);
  assign pad_hold = pad_pending & ~(padding & (issue_position == 6'd63));
  assign room = ({1'b0, skid_count_next} + {2'b00, act_ready}) <= 3'd1;

  // A beat with act_last ends a tile or a dropped run, so the beat after it starts a tile.
  assign ready_with_last = room & ~pad_hold & admit_open & ~early_possible;
  assign ready_with_beat = room & ~pad_hold;
  assign ready_without_beat = room & ~pad_hold & ~(~current_dropping & (current_position == 6'd0) & ~admit_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_pending <= 1'b0;
    end else begin
      pad_pending <= pad_hold | (act_valid & act_ready & act_last & early_possible);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_ready <= 1'b0;
    end else begin
      if (act_valid && act_ready) begin
        act_ready <= act_last ? ready_with_last : ready_with_beat;
      end else begin
        act_ready <= ready_without_beat;
      end
    end
  end

endmodule
