#!/usr/bin/env python3
# ==============================================================================
# plant.py - RTL copy with one planted difference
# ==============================================================================

import argparse
import pathlib
import shutil
import sys

# Each edit is (text that must occur once, text that replaces it).
SYN_DATA_COUNTER = """\
  // Planted difference: bit 0 of the sixth beat after each core reset inverted
  logic [7:0] planted_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      planted_beat <= 8'd0;
    end else if (beat_take && planted_beat != 8'hff) begin
      planted_beat <= planted_beat + 8'd1;
    end
  end

"""

BANK_ADDRESS_TOGGLE = """\
  // Planted difference: bank 5 toggles read address bit 0 in one cycle
  // without a read, the 100th such cycle after its first read.
  string planted_where;
  bit    planted_bank;
  bit    planted_read_seen;
  int    planted_idle;
  logic  planted_toggle;

  initial begin
    planted_where     = $sformatf("%m");
    planted_bank      = 1'b0;
    planted_read_seen = 1'b0;
    planted_idle      = 0;
    for (int i = 0; i + 9 <= planted_where.len(); i++) begin
      if (planted_where.substr(i, i + 8) == "g_bank[5]") begin
        planted_bank = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rd_en === 1'b1) begin
      planted_read_seen <= 1'b1;
    end else if (rd_en === 1'b0 && planted_read_seen) begin
      planted_idle <= planted_idle + 1;
    end
  end

  assign planted_toggle = planted_bank && rd_en === 1'b0 && planted_idle == 100;

"""

CASES = {
    "syn_data": ("syn_out.sv", [
        ("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      syn_valid",
         SYN_DATA_COUNTER + "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      syn_valid"),
        ("        syn_data  <= beat_data;\n",
         "        syn_data  <= beat_data ^ {51'd0, planted_beat == 8'd5};\n"),
    ]),
    "bank_address": ("sram_2p_512x32.sv", [
        ("  // BIST port tied off", BANK_ADDRESS_TOGGLE + "  // BIST port tied off"),
        ("    .A_ADDR      (rd_addr),\n", "    .A_ADDR      (rd_addr ^ {8'd0, planted_toggle}),\n"),
    ]),
    "stepping_zero": ("cfg_regs.sv", [
        ("  localparam logic [7:0] STEPPING      = 8'h04;\n", "  localparam logic [7:0] STEPPING      = 8'h00;\n"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL set and plant one difference in it.")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--rtl", required=True, help="folder of the RTL set")
    parser.add_argument("--out", required=True, help="folder of the planted copy")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(rtl, out)

    name, edits = CASES[args.case]
    target = out / name
    text = target.read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            print(f"plant: FAIL, {rtl / name} holds {count} copies of the text that the {args.case} case edits",
                  file=sys.stderr)
            sys.exit(1)
        text = text.replace(old, new)
    target.write_text(text)
    print(f"plant: {args.case} planted in {target}")


if __name__ == "__main__":
    main()
