// Unknown outputs after a reset
`timescale 1ns/1fs

module reset_trace_probe;

  localparam int OUTPUTS = 13;

  string names [OUTPUTS] = '{"eq_valid", "eq_i", "eq_q", "eq_chan", "eq_start", "eq_onu", "grant_ready",
                             "report_valid", "report_data", "reg_ack", "reg_rdata", "eq0_data", "eq3_data"};
  realtime first_ns [OUTPUTS];
  longint samples [OUTPUTS];
  longint unknown [OUTPUTS];
  realtime released_ns = -1.0;
  bit was_low = 1'b0;

  // flop wrappers of a netlist list their unknown outputs at each snapshot
  event snapshot;
  string snapshot_label = "";
  bit data_seen = 1'b0;

  task automatic take_snapshot(string label);
    snapshot_label = label;
    $display("PROBE snapshot %s at %0.3f ns", label, $realtime);
    -> snapshot;
  endtask

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] result = '0;
    result[0] = $isunknown(limpkin_tb.eq_valid);
    for (int lane = 0; lane < 4; lane++) begin
      result[1] |= $isunknown(limpkin_tb.eq_i[lane]);
      result[2] |= $isunknown(limpkin_tb.eq_q[lane]);
      result[3] |= $isunknown(limpkin_tb.eq_chan[lane]);
      result[5] |= $isunknown(limpkin_tb.eq_onu[lane]);
    end
    result[4] = $isunknown(limpkin_tb.eq_start);
    result[6] = $isunknown(limpkin_tb.grant_ready);
    result[7] = $isunknown(limpkin_tb.report_valid);
    result[8] = $isunknown(limpkin_tb.report_data);
    result[9] = $isunknown(limpkin_tb.reg_ack);
    result[10] = $isunknown(limpkin_tb.reg_rdata);
    result[11] = $isunknown({limpkin_tb.eq_i[0], limpkin_tb.eq_q[0]});
    result[12] = $isunknown({limpkin_tb.eq_i[3], limpkin_tb.eq_q[3]});
    return result;
  endfunction

  // register outputs before the first clock edge, which differ between random starts
  initial begin
    #0.2;
    $display("PROBE start %h %h %h %h", limpkin_tb.reg_rdata, limpkin_tb.report_data, limpkin_tb.eq_i[0], limpkin_tb.eq_q[3]);
  end

  // release of the last clk reset
  always @(posedge limpkin_tb.rst_n) begin
    if (was_low) begin
      released_ns = $realtime;
      $display("PROBE rst_n released at %0.3f ns", released_ns);
      take_snapshot("release");
      foreach (first_ns[index]) begin
        first_ns[index] = -1.0;
        samples[index] = 0;
        unknown[index] = 0;
      end
    end
  end

  always @(negedge limpkin_tb.rst_n) begin
    was_low = 1'b1;
    $display("PROBE rst_n asserted at %0.3f ns", $realtime);
    take_snapshot("assertion");
  end

  // outputs on the bench's own sampling edge, from the release on
  always @(negedge limpkin_tb.clk) begin
    logic [OUTPUTS-1:0] now;
    if (released_ns >= 0.0 && limpkin_tb.rst_n === 1'b1) begin
      now = unknown_outputs();
      for (int index = 0; index < OUTPUTS; index++) begin
        samples[index]++;
        if (now[index]) begin
          if (unknown[index] == 0) begin
            first_ns[index] = $realtime;
            $display("PROBE %s first unknown at %0.3f ns, %0d clk cycles after the release", names[index],
                     $realtime, $rtoi(($realtime - released_ns) / 0.889));
          end
          unknown[index]++;
        end
      end
      if ((now[1] || now[2]) && !data_seen) begin
        data_seen = 1'b1;
        take_snapshot("data");
      end
    end
  end

  final begin
    if (released_ns < 0.0) begin
      $display("PROBE no reset released");
    end else begin
      for (int index = 0; index < OUTPUTS; index++) begin
        $display("PROBE %s: %0d samples after the release, %0d unknown", names[index], samples[index], unknown[index]);
      end
    end
  end

endmodule
