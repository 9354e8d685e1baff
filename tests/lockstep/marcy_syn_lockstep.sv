// ============================================================================
// marcy_syn_lockstep.sv - revision C and the new RTL side by side
// ============================================================================

// The wrapper is the first file of every lockstep run, so this timescale
// also holds for the kit's models, both copies and the benches, which set
// none of their own.
`timescale 1ns / 1ps

module marcy_syn #(
  parameter int         LAYERS_PER_PASS = 3,
  parameter logic [3:0] RING_NODE_ID    = 4'h5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Ciphertext intake
  input  logic        ct_valid,
  output logic        ct_ready,
  input  logic [15:0] ct_data,
  input  logic        ct_last,

  // Sequencer
  input  logic        seq_start,
  output logic        seq_done,

  // Key setup
  input  logic        wt_valid,
  output logic        wt_ready,
  input  logic [63:0] wt_data,
  input  logic        wt_last,

  // Syndromes
  output logic        syn_valid,
  input  logic        syn_ready,
  output logic [51:0] syn_data,
  output logic        syn_last,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_i_valid,
  input  logic [7:0]  ring_i_data,
  output logic        ring_o_valid,
  output logic [7:0]  ring_o_data,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------
  // The reference drives the wrapper's outputs, and the new copy's outputs
  // are only compared.
  logic        new_ct_ready;
  logic        new_seq_done;
  logic        new_wt_ready;
  logic        new_syn_valid;
  logic [51:0] new_syn_data;
  logic        new_syn_last;
  logic        new_ring_o_valid;
  logic [7:0]  new_ring_o_data;
  logic [7:0]  new_scan_out;

  marcy_syn_ref #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS),
    .RING_NODE_ID    (RING_NODE_ID)
  ) u_ref (
    .*
  );

  marcy_syn_new #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS),
    .RING_NODE_ID    (RING_NODE_ID)
  ) u_new (
    .*,
    .ct_ready     (new_ct_ready),
    .seq_done     (new_seq_done),
    .wt_ready     (new_wt_ready),
    .syn_valid    (new_syn_valid),
    .syn_data     (new_syn_data),
    .syn_last     (new_syn_last),
    .ring_o_valid (new_ring_o_valid),
    .ring_o_data  (new_ring_o_data),
    .scan_out     (new_scan_out)
  );

  `include "lockstep_pins.svh"

  // --------------------------------------------------------------------------
  // Differences
  // --------------------------------------------------------------------------
  // Equal means equal in all four states, except that Z is never equal: an
  // undriven bit is a fault in either copy.
  int     report_limit;
  string  access_file;
  longint core_cycles;
  longint output_samples;
  longint output_differences;
  longint pin_differences;
  longint clock_differences;
  longint rev_missing;

  initial begin
    if (!$value$plusargs("lockstep_report=%d", report_limit)) begin
      report_limit = 50;
    end
    if (report_limit < 1) begin
      report_limit = 1;
    end
    if (!$value$plusargs("access_counts=%s", access_file)) begin
      access_file = "";
    end
  end

  function automatic bit differs(input logic [PIN_BITS-1:0] a, input logic [PIN_BITS-1:0] b);
    return a !== b || $countbits(a, 1'bz) != 0;
  endfunction

  function automatic bit report_next();
    return output_differences + pin_differences + clock_differences + rev_missing <= report_limit;
  endfunction

  task automatic output_difference(input string port, input string ref_value, input string new_value);
    output_differences++;
    if (report_next()) begin
      $error("lockstep: %.3f ns, core cycle %0d: output %s differs, ref %s new %s", $realtime, core_cycles, port,
             ref_value, new_value);
    end
  endtask

  task automatic pin_difference(input string macro, input string pin, input string ref_value,
                                input string new_value);
    pin_differences++;
    if (report_next()) begin
      $error("lockstep: %.3f ns, core cycle %0d: macro %s pin %s differs, ref %s new %s", $realtime, core_cycles,
             macro, pin, ref_value, new_value);
    end
  endtask

  task automatic clock_difference(input int port);
    clock_differences++;
    if (report_next()) begin
      $error("lockstep: %.3f ns, core cycle %0d: %s clock edge in an access cycle, ref %0d new %0d", $realtime,
             core_cycles, PORT_NAMES[port], port_clocked[port][0], port_clocked[port][1]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Expected register difference
  // --------------------------------------------------------------------------
  // With +rev_address=AA +rev_ref=RR +rev_new=NN the data byte of each read
  // frame for this node at address AA must leave the reference as RR and the
  // new copy as NN, and nothing else may differ. The frames are parsed from
  // the ring inputs, not from either copy, so a copy that drops or moves the
  // reply is caught too. The model assumes test_mode low, in which a byte is
  // taken from the fourth ring_clk edge after ring_rst_n rises.
  bit         rev_check;
  logic [7:0] rev_address;
  logic [7:0] rev_ref_value;
  logic [7:0] rev_new_value;
  int         ring_since_release;
  int         ring_position;
  logic [7:0] ring_header;
  logic [7:0] ring_address;
  bit         rev_staged;
  bit         rev_shown;
  longint     rev_frames;
  longint     rev_replaced;
  longint     rev_cut;

  initial begin
    rev_check = $value$plusargs("rev_address=%h", rev_address);
    if (rev_check && !($value$plusargs("rev_ref=%h", rev_ref_value) && $value$plusargs("rev_new=%h", rev_new_value))) begin
      $fatal(1, "lockstep: +rev_address needs +rev_ref and +rev_new");
    end
  end

  function automatic bit rev_expected();
    return rev_shown && ring_o_data === rev_ref_value && new_ring_o_data === rev_new_value;
  endfunction

  // A byte taken at one edge is on ring_o_data from the next edge to the one
  // after, and is judged there from the values it held.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (ring_rst_n !== 1'b1) begin
      rev_cut            <= rev_cut + rev_staged + rev_shown;
      ring_since_release <= 0;
      ring_position      <= 0;
      rev_staged         <= 1'b0;
      rev_shown          <= 1'b0;
    end else if (rev_check) begin
      if (rev_shown) begin
        if (ring_o_valid === 1'b1 && new_ring_o_valid === 1'b1 && ring_o_data === rev_ref_value &&
            new_ring_o_data === rev_new_value) begin
          rev_replaced++;
        end else begin
          rev_missing++;
          if (report_next()) begin
            $error("lockstep: %.3f ns, core cycle %0d: read of %h without the expected reply, ref %b %h new %b %h",
                   $realtime, core_cycles, rev_address, ring_o_valid, ring_o_data, new_ring_o_valid,
                   new_ring_o_data);
          end
        end
      end
      rev_shown  <= rev_staged;
      rev_staged <= 1'b0;

      // Frame parser
      if (ring_since_release < 3) begin
        ring_since_release <= ring_since_release + 1;
      end
      if (ring_since_release < 3 || ring_i_valid !== 1'b1) begin
        ring_position <= 0;
      end else begin
        case (ring_position)
          0: ring_header <= ring_i_data;
          1: ring_address <= ring_i_data;
          2: if (ring_header === {RING_NODE_ID, 4'b0000} && ring_address === rev_address) begin
               rev_staged <= 1'b1;
               rev_frames++;
             end
          default: ;
        endcase
        if (ring_position < 3) begin
          ring_position <= ring_position + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  `define LOCKSTEP_OUTPUT(port) \
    if (differs(port, new_``port)) output_difference(`"port`", $sformatf("%h", port), $sformatf("%h", new_``port));

  always @(posedge core_clk or negedge core_clk or posedge ring_clk or negedge ring_clk) begin
    output_samples++;
    `LOCKSTEP_OUTPUT(ct_ready)
    `LOCKSTEP_OUTPUT(seq_done)
    `LOCKSTEP_OUTPUT(wt_ready)
    `LOCKSTEP_OUTPUT(syn_valid)
    `LOCKSTEP_OUTPUT(syn_data)
    `LOCKSTEP_OUTPUT(syn_last)
    `LOCKSTEP_OUTPUT(ring_o_valid)
    if (!rev_expected()) begin
      `LOCKSTEP_OUTPUT(ring_o_data)
    end
    `LOCKSTEP_OUTPUT(scan_out)
  end

  `undef LOCKSTEP_OUTPUT

  // --------------------------------------------------------------------------
  // Macro clocks
  // --------------------------------------------------------------------------
  // The pins are sampled at the rising edge of core_clk, in the include. A
  // port's clock edges of a cycle are counted from one falling edge of
  // core_clk to the next, so that a gated clock, which rises a little after
  // core_clk, lands in the same cycle.
  always @(posedge core_clk) begin
    core_cycles++;
  end

  always @(negedge core_clk) begin
    for (int port = 0; port < MACRO_PORTS; port++) begin
      if (port_access[port] && port_clocked[port][0] != port_clocked[port][1]) begin
        clock_difference(port);
      end
      port_access[port]     = 1'b0;
      port_clocked[port][0] = 1'b0;
      port_clocked[port][1] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  final begin
    int     handle;
    longint total;
    total = output_differences + pin_differences + clock_differences;
    if (rev_check) begin
      $display("LOCKSTEP REV: address %h, %0d read frames, %0d with ref %h and new %h, %0d without, %0d cut by a ring reset",
               rev_address, rev_frames, rev_replaced, rev_ref_value, rev_new_value, rev_missing, rev_cut);
    end
    if (access_file != "") begin
      handle = $fopen(access_file, "w");
      if (handle == 0) begin
        $error("lockstep: cannot write %s", access_file);
      end else begin
        $fdisplay(handle, "macro\tpath\tcopy\treads\twrites\tclock_edges");
        for (int macro = 0; macro < MACROS; macro++) begin
          for (int side = 0; side < 2; side++) begin
            $fdisplay(handle, "%s\t%s\t%s\t%0d\t%0d\t%0d", MACRO_NAMES[macro], MACRO_PATHS[macro],
                      side == 0 ? "ref" : "new", macro_reads[macro][side], macro_writes[macro][side],
                      macro_clocks[macro][side]);
          end
        end
        $fclose(handle);
      end
    end
    if (total + rev_missing > report_limit) begin
      $display("lockstep: %0d differences after the first %0d were counted but not listed",
               total + rev_missing - report_limit, report_limit);
    end
    $display("LOCKSTEP %s: %0d differences (outputs %0d, macro pins %0d, macro clocks %0d) in %0d core cycles, %0d output samples",
             total + rev_missing == 0 ? "CLEAN" : "MISMATCH", total, output_differences, pin_differences, clock_differences,
             core_cycles, output_samples);
  end

endmodule
