// Configuration and status registers
module regs_file (
  input  logic         clk,
  input  logic         rst,
  input  logic         access,
  input  logic         write,
  input  logic [15:0]  address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,
  output logic [4:0]   threshold,
  output logic [3:0]   loop_kp,
  output logic [3:0]   loop_ki,
  output logic [63:0]  perm_shadow,
  output logic         perm_apply,
  input  logic [2:0]   perm_status,
  input  logic [31:0]  timebase,
  input  logic [15:0]  dropped,
  input  logic [7:0]   queued,
  output logic         rec_cmd_valid,
  output logic [7:0]   rec_cmd_onu,
  output logic         rec_cmd_write,
  output logic [127:0] rec_cmd_data,
  input  logic         rec_busy,
  input  logic         rec_done,
  input  logic [127:0] rec_read_data
);

  import limpkin_pkg::*;

  localparam logic [31:0] PERM_LO_RESET = 32'h76543210;
  localparam logic [31:0] PERM_HI_RESET = 32'hFEDCBA98;
  localparam logic [15:0] ADDR_REC_DATA1 = ADDR_REC_DATA0 + 16'd1;
  localparam logic [15:0] ADDR_REC_DATA2 = ADDR_REC_DATA0 + 16'd2;
  localparam logic [15:0] ADDR_REC_DATA3 = ADDR_REC_DATA0 + 16'd3;

  // write strobes
  logic write_access;

  assign write_access = access & write;

  // record command state
  logic        done_seen;
  logic        read_complete;
  logic        command_busy;
  logic [31:0] record_data [4];

  assign read_complete = rec_done & ~done_seen & ~rec_cmd_write;

  // Count the command pulse itself as busy, because the controller shows it only a cycle later. Host
  // writes to the record data are dropped in the completion cycle too, so the read result always lands.
  assign command_busy = rec_busy | rec_cmd_valid;

  // configuration registers
  logic [31:0] perm_lo;
  logic [31:0] perm_hi;

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= THRESHOLD_RESET;
      loop_kp <= KP_RESET;
      loop_ki <= KI_RESET;
      perm_lo <= PERM_LO_RESET;
      perm_hi <= PERM_HI_RESET;
      perm_apply <= 1'b0;
    end else begin
      perm_apply <= write_access & (address == ADDR_PERM_APPLY) & write_data[0];

      if (write_access) begin
        case (address)
          ADDR_THRESHOLD: threshold <= write_data[4:0];
          ADDR_LOOP: begin
            loop_kp <= write_data[3:0];
            loop_ki <= write_data[7:4];
          end
          ADDR_PERM_LO: perm_lo <= write_data;
          ADDR_PERM_HI: perm_hi <= write_data;
          default: ;
        endcase
      end
    end
  end

  assign perm_shadow = {perm_hi, perm_lo};

  // record command and its data
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_cmd_valid <= 1'b0;
      rec_cmd_onu <= '0;
      rec_cmd_write <= 1'b0;
      done_seen <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        record_data[i] <= '0;
      end
    end else begin
      done_seen <= rec_done;
      rec_cmd_valid <= write_access & (address == ADDR_REC_CMD) & ~command_busy;

      if (write_access & (address == ADDR_REC_CMD) & ~command_busy) begin
        rec_cmd_onu <= write_data[7:0];
        rec_cmd_write <= write_data[8];
      end

      if (read_complete) begin
        for (int i = 0; i < 4; i++) begin
          record_data[i] <= rec_read_data[32*i +: 32];
        end
      end else if (write_access & ~command_busy) begin
        case (address)
          ADDR_REC_DATA0: record_data[0] <= write_data;
          ADDR_REC_DATA1: record_data[1] <= write_data;
          ADDR_REC_DATA2: record_data[2] <= write_data;
          ADDR_REC_DATA3: record_data[3] <= write_data;
          default: ;
        endcase
      end
    end
  end

  assign rec_cmd_data = {record_data[3], record_data[2], record_data[1], record_data[0]};

  // read multiplexer, sampled at the access and held while the acknowledge crosses
  logic [31:0] selected;

  always_comb begin
    case (address)
      ADDR_ID: selected = ID_VALUE;
      ADDR_THRESHOLD: selected = {27'd0, threshold};
      ADDR_LOOP: selected = {24'd0, loop_ki, loop_kp};
      ADDR_PERM_LO: selected = perm_lo;
      ADDR_PERM_HI: selected = perm_hi;
      ADDR_PERM_STATUS: selected = {29'd0, perm_status};
      ADDR_TIMEBASE: selected = timebase;
      ADDR_DROPPED: selected = {16'd0, dropped};
      ADDR_QUEUE: selected = {24'd0, queued};
      ADDR_REC_STATUS: selected = {16'd0, rec_cmd_onu, 5'd0, rec_cmd_write, rec_done, command_busy};
      ADDR_REC_DATA0: selected = record_data[0];
      ADDR_REC_DATA1: selected = record_data[1];
      ADDR_REC_DATA2: selected = record_data[2];
      ADDR_REC_DATA3: selected = record_data[3];
      default: selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= selected;
    end
  end

endmodule
