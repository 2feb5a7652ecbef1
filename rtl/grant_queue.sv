// Grant queue in a single-port SRAM
module grant_queue (
  input  logic        clk,
  input  logic        rst,

  // skid buffer of the link
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_take,

  // head grant
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_take,

  // grants queued, head included
  output logic [7:0]  queued
);

  import limpkin_pkg::*;

  // pointers and fill
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored;
  logic [2:0] read_pipe;
  logic       read_go;
  logic       write_go;

  // Pop first: a read is issued whenever the head is free or leaving now.
  assign read_go = (stored != 8'd0) & (read_pipe == 3'd0) & (~head_valid | head_take);
  assign write_go = ~read_go & in_valid & (stored != 8'(GRANT_DEPTH));
  assign in_take = write_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      queued <= 8'd0;
      read_pipe <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {6'd0, write_go};
      read_pointer <= read_pointer + {6'd0, read_go};
      stored <= stored + {7'd0, write_go} - {7'd0, read_go};
      queued <= queued + {7'd0, write_go} - {7'd0, head_take};
      read_pipe <= {read_pipe[1:0], read_go};
    end
  end

  // registered access
  logic        access_enable;
  logic        access_write;
  logic [6:0]  access_address;
  logic [60:0] access_data;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_enable <= read_go | write_go;
      access_write <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= read_go ? read_pointer : write_pointer;
    access_data <= {in_data[63], in_data[59:0]};
  end

  sram_queue u_sram (
    .clk   (clk),
    .ce    (access_enable),
    .we    (access_write),
    .addr  (access_address),
    .wdata ({access_data[60], 3'd0, access_data[59:0]}),
    .rdata (read_data)
  );

  // head register, loaded two cycles after the read access
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (read_pipe[2]) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  logic [60:0] head_word;

  always_ff @(posedge clk) begin
    if (read_pipe[2]) begin
      head_word <= {read_data[63], read_data[59:0]};
    end
  end

  assign head_data = {head_word[60], 3'd0, head_word[59:0]};

endmodule
