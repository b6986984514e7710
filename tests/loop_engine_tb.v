`timescale 1ns / 1ps

module loop_engine_tb;

  localparam HEAD_LENGTH = 64;
  localparam DISTURBED_STEP = 3;
  localparam LATENCY_LIMIT = 10;
  localparam LATENCY_DESIGN = 8;

  localparam [127:0] ON_POINT = {4{32'h40404040}};     // (64, 64) on both polarizations
  localparam [127:0] OFF_POINT = {4{32'h005A005A}};    // (90, 0), 45 degrees away

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst = 1'b1;

  always #0.5 clk = ~clk;

  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ENGINES
  reg         start = 1'b0;
  reg         last = 1'b0;
  reg [127:0] data = 128'd0;
  reg [127:0] disturbed_data = 128'd0;
  reg  [23:0] seed = 24'd0;
  reg   [7:0] kp = 8'd0;
  reg   [7:0] ki = 8'd0;

  wire        reference_done;
  wire        disturbed_done;
  wire        backward_done;
  wire [23:0] reference_frequency;
  wire [23:0] disturbed_frequency;
  wire [23:0] backward_frequency;
  wire [23:0] reference_phase;
  wire [23:0] disturbed_phase;
  wire [23:0] backward_phase;
  wire [19:0] reference_error;
  wire [19:0] disturbed_error;
  wire [19:0] backward_error;

  cfo_loop_engine #(
      .LANE(0),
      .BACKWARD(0)
  ) reference (
      .clk(clk),
      .rst(rst),
      .start(start),
      .last(last),
      .data(data),
      .seed(seed),
      .kp(kp),
      .ki(ki),
      .done(reference_done),
      .frequency(reference_frequency),
      .phase(reference_phase),
      .error(reference_error)
  );

  cfo_loop_engine #(
      .LANE(0),
      .BACKWARD(0)
  ) disturbed (
      .clk(clk),
      .rst(rst),
      .start(start),
      .last(last),
      .data(disturbed_data),
      .seed(seed),
      .kp(kp),
      .ki(ki),
      .done(disturbed_done),
      .frequency(disturbed_frequency),
      .phase(disturbed_phase),
      .error(disturbed_error)
  );

  cfo_loop_engine #(
      .LANE(0),
      .BACKWARD(1)
  ) backward (
      .clk(clk),
      .rst(rst),
      .start(start),
      .last(last),
      .data(data),
      .seed(seed),
      .kp(kp),
      .ki(ki),
      .done(backward_done),
      .frequency(backward_frequency),
      .phase(backward_phase),
      .error(backward_error)
  );

  // BURST DRIVER
  integer failures = 0;
  integer last_cycle = -1;

  task drive_burst(input integer disturbed_step);
    integer n;
    begin
      for (n = 0; n < HEAD_LENGTH; n = n + 1) begin
        @(negedge clk);
        start = (n == 0);
        last = (n == HEAD_LENGTH - 1);
        data = ON_POINT;
        disturbed_data = (n == disturbed_step) ? OFF_POINT : ON_POINT;
      end
      @(negedge clk);
      last_cycle = cycle;
      start = 1'b0;
      last = 1'b0;
      data = 128'd0;
      disturbed_data = 128'd0;
    end
  endtask

  // Done is sampled at the edge that ends the cycle in which it is high, so
  // the edge count at that cycle's negative edge is one short of it.
  task wait_done;
    integer waited;
    begin
      waited = 0;
      while (reference_done !== 1'b1 && waited < 40) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (reference_done !== 1'b1 || cycle + 1 - last_cycle != 10) begin
        $display("done not 10 cycles after last");
        failures = failures + 1;
      end
      if (disturbed_done !== 1'b1 || backward_done !== 1'b1) begin
        $display("engines finished apart");
        failures = failures + 1;
      end
      @(negedge clk);
    end
  endtask

  // LOOP LATENCY
  // Before step 7 the loop adds nothing, so phi[m] = 4 m f[0] is known and
  // marks the cycle in which the NCO held the phase of the disturbed step.
  reg  [23:0] formed_phase;
  integer     formed_cycle;
  integer     changed_cycle;
  integer     latency;
  reg  [23:0] phase_change;
  reg  [23:0] frequency_change;
  reg         frequency_changed;
  integer     phase_step;
  integer     frequency_step;

  task measure_latency;
    begin
      seed = 24'h012345;
      kp = 8'd48;
      ki = 8'd24;
      formed_phase = 4 * DISTURBED_STEP * seed;
      formed_cycle = -1;
      changed_cycle = -1;
      frequency_changed = 1'b0;
      fork
        drive_burst(DISTURBED_STEP);
        begin
          @(posedge clk);
          while (start !== 1'b1) begin
            @(posedge clk);
          end
          repeat (HEAD_LENGTH + 8) begin
            @(negedge clk);
            if (formed_cycle < 0 && reference.nco_phase === formed_phase) begin
              formed_cycle = cycle;
            end
            if (!frequency_changed && disturbed.nco_frequency !== reference.nco_frequency) begin
              frequency_changed = 1'b1;
              frequency_change = disturbed.nco_frequency - reference.nco_frequency;
            end
            if (changed_cycle < 0 && disturbed.nco_phase !== reference.nco_phase) begin
              changed_cycle = cycle;
              phase_change = disturbed.nco_phase - reference.nco_phase;
            end
          end
        end
      join
      wait_done;

      if (formed_cycle < 0 || changed_cycle < 0 || !frequency_changed) begin
        $display("the disturbed step never reached the NCO");
        failures = failures + 1;
      end else begin
        latency = changed_cycle - formed_cycle;
        $display("FIGURE nco_loop_cycles %0d", latency);
        if (latency > LATENCY_LIMIT) begin
          $display("NCO loop of %0d cycles exceeds the limit of %0d", latency, LATENCY_LIMIT);
          failures = failures + 1;
        end else if (latency != LATENCY_DESIGN) begin
          $display("NCO loop of %0d cycles, the arithmetic needs %0d", latency, LATENCY_DESIGN);
          failures = failures + 1;
        end
      end

      // One error enters both paths in the same update: 16 kp de on the
      // phase and ki de on the frequency.
      phase_step = $signed(phase_change);
      frequency_step = $signed(frequency_change);
      if (phase_step * ki != frequency_step * 16 * kp) begin
        $display("phase change %0d and frequency change %0d do not share one error", phase_step, frequency_step);
        failures = failures + 1;
      end
    end
  endtask

  // ACCUMULATOR CLOSURE
  // With both gains at zero the phase register must advance by exactly
  // 4 f[0] from one cycle to the next, and by -4 f[0] backward.
  integer     steps_checked;
  integer     step_failures;
  reg  [23:0] expected_forward;
  reg  [23:0] expected_backward;
  reg         counting;

  task check_closure;
    begin
      seed = 24'h0A3D71;
      kp = 8'd0;
      ki = 8'd0;
      steps_checked = 0;
      step_failures = 0;
      counting = 1'b0;
      fork
        drive_burst(-1);
        begin
          @(posedge clk);
          while (start !== 1'b1) begin
            @(posedge clk);
          end
          repeat (HEAD_LENGTH + 8) begin
            @(negedge clk);
            if (counting) begin
              if (reference.nco_phase !== expected_forward || backward.nco_phase !== expected_backward) begin
                step_failures = step_failures + 1;
              end
              steps_checked = steps_checked + 1;
            end else if (reference.nco_phase === 24'd0 && backward.nco_phase === 24'd0) begin
              counting = 1'b1;
            end
            expected_forward = reference.nco_phase + {seed[21:0], 2'b00};
            expected_backward = backward.nco_phase - {seed[21:0], 2'b00};
          end
        end
      join
      wait_done;

      $display("phase advanced by 4 f[0] in %0d of %0d cycles", steps_checked - step_failures, steps_checked);
      if (steps_checked < HEAD_LENGTH || step_failures != 0) begin
        failures = failures + 1;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    measure_latency;
    check_closure;

    if (failures == 0) begin
      $display("LOOP ENGINE PASS");
      $finish(0);
    end else begin
      $display("LOOP ENGINE FAIL");
      $fatal(0);
    end
  end

  initial begin
    #100000;
    $display("LOOP ENGINE FAIL");
    $fatal(0);
  end

endmodule
