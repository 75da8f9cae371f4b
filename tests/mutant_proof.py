import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CHANNEL_RTL = ["rtl/sync_2ff.v", "rtl/sram_2p_128x64.v", "rtl/cg_cell.v", "rtl/top_feeder.v",
               "rtl/top_channel.v"]

# MUTANTS
# Each is one edit of one line of the feeder.
MUTANTS = {
    # clear stuck at 0 as the condition of fetch_live's reset, a survivor at the top
    "fetch_live_clear": ("      fetch_live <= 1'b0;\n",
                         "      fetch_live <= fill > {1'b0, delay};\n"),
    # dead words no longer read as zero, which the first live window shows
    "read_word_live": ("    if (clear || !fetch_live)\n",
                       "    if (clear)\n"),
}

# The tile as built, and one whose hold no longer acts at once on the words in the tile
TILE_VARIANTS = {
    "as_built": None,
    "hold_late": ("      hold_q[15:7] <= hold_q[14:6] | {9{ctl_hold}};\n",
                  "      hold_q[15:7] <= hold_q[14:6];\n"),
}

TILE_RTL = ["rtl/cg_cell.v", "rtl/tile_unary.v", "rtl/tile_count7.v", "rtl/tile_lane.v",
            "rtl/tile_glitch.v"]

CELL_STUBS = """
(* blackbox *)
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module fakeregfile_128x64 (input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in,
                           input [63:0] wmask_in, input rclk, input ren_in, input [6:0] raddr_in,
                           output [63:0] rdata_out);
endmodule
"""

# The channel slice and its mutant side by side. Every output but the tiles' window and hold
# must match. A window may differ only where both designs hold it. The hold may differ only
# where the gold design holds, with both holding at the edge before and the edge after, so the
# tile's hold flags cover the word either way. A new mode must be followed by a hold in both,
# because results that lanes 2 and 3 kept from another word reach the mode stage with it.
CHANNEL_CHECK = """
module channel_check #(
  parameter HALO = 4
) (
  input  wire                     dac_clk,
  input  wire                     dac_reset_d,
  input  wire                     commit_load,
  input  wire                     mute_async,
  input  wire [1:0]               staged_mode,
  input  wire [6:0]               staged_delay,
  input  wire [30*(HALO+1)-1:0]   staged_coef,
  input  wire [7:0]               staged_weight_rise,
  input  wire [7:0]               staged_weight_fall,
  input  wire [127:0]             sample_data,
  input  wire                     sample_valid,
  output wire                     trigger
);

  localparam WINDOW_BITS = 16 * (4 + 2 * HALO);
  localparam COEF_BITS = 30 * (HALO + 1);
  localparam SIDE_BITS = COEF_BITS + 22;

  wire [WINDOW_BITS-1:0] window_even [0:1];
  wire [WINDOW_BITS-1:0] window_odd [0:1];
  wire                   hold [0:1];
  wire [SIDE_BITS-1:0]   side [0:1];

  top_channel #(
    .HALO (HALO)
  ) u_gold (
    .dac_clk            (dac_clk),
    .scan_en            (1'b0),
    .dac_reset_d        (dac_reset_d),
    .commit_load        (commit_load),
    .mute_async         (mute_async),
    .staged_mode        (staged_mode),
    .staged_delay       (staged_delay),
    .staged_coef        (staged_coef),
    .staged_weight_rise (staged_weight_rise),
    .staged_weight_fall (staged_weight_fall),
    .sample_data        (sample_data),
    .sample_valid       (sample_valid),
    .window_even        (window_even[0]),
    .window_odd         (window_odd[0]),
    .cfg_coef           (side[0][0 +: COEF_BITS]),
    .cfg_weight_rise    (side[0][COEF_BITS +: 8]),
    .cfg_weight_fall    (side[0][COEF_BITS+8 +: 8]),
    .cfg_valid          (side[0][COEF_BITS+16]),
    .ctl_mute           (side[0][COEF_BITS+17]),
    .ctl_mode           (side[0][COEF_BITS+18 +: 2]),
    .ctl_hold           (hold[0]),
    .tile_rst_n         (side[0][COEF_BITS+20 +: 2])
  );

  top_channel_mutant #(
    .HALO (HALO)
  ) u_mutant (
    .dac_clk            (dac_clk),
    .scan_en            (1'b0),
    .dac_reset_d        (dac_reset_d),
    .commit_load        (commit_load),
    .mute_async         (mute_async),
    .staged_mode        (staged_mode),
    .staged_delay       (staged_delay),
    .staged_coef        (staged_coef),
    .staged_weight_rise (staged_weight_rise),
    .staged_weight_fall (staged_weight_fall),
    .sample_data        (sample_data),
    .sample_valid       (sample_valid),
    .window_even        (window_even[1]),
    .window_odd         (window_odd[1]),
    .cfg_coef           (side[1][0 +: COEF_BITS]),
    .cfg_weight_rise    (side[1][COEF_BITS +: 8]),
    .cfg_weight_fall    (side[1][COEF_BITS+8 +: 8]),
    .cfg_valid          (side[1][COEF_BITS+16]),
    .ctl_mute           (side[1][COEF_BITS+17]),
    .ctl_mode           (side[1][COEF_BITS+18 +: 2]),
    .ctl_hold           (hold[1]),
    .tile_rst_n         (side[1][COEF_BITS+20 +: 2])
  );

  // EDGE BEFORE
  reg       hold_differed;
  reg       held_both;
  reg [1:0] mode_before;
  reg       mode_changed;

  wire [1:0] mode = side[0][COEF_BITS+18 +: 2];
  wire window_differs = window_even[0] != window_even[1] || window_odd[0] != window_odd[1];
  wire hold_differs = hold[0] != hold[1];

  always @(posedge dac_clk) begin
    hold_differed <= hold_differs;
    held_both <= hold[0] & hold[1];
    mode_before <= mode;
    mode_changed <= mode != mode_before;
  end

  assign trigger = side[0] != side[1]
                 || (window_differs && !hold_differs && !hold[0])
                 || (hold_differs && !(hold[0] && held_both))
                 || (hold_differed && !(hold[0] && hold[1]))
                 || (mode_changed && !(hold[0] && hold[1]));

endmodule
"""


# Two copies of the tile with the same inputs, but for the window and the hold, which may differ
# as the channel check allows, with a new mode followed by a hold as the channel drives it.
# Their outputs must match for as long as the inputs keep to these rules.
TILE_CHECK = """
module tile_check #(
  parameter TAPS = 9
) (
  input  wire                     dac_clk,
  input  wire                     dac_rst_n,
  input  wire [16*(TAPS+3)-1:0]   feed_window,
  input  wire [16*(TAPS+3)-1:0]   other_window,
  input  wire [15*(TAPS+1)-1:0]   cfg_coef,
  input  wire [7:0]               cfg_weight_rise,
  input  wire [7:0]               cfg_weight_fall,
  input  wire                     cfg_odd,
  input  wire                     ctl_mute,
  input  wire [1:0]               ctl_mode,
  input  wire                     ctl_hold,
  input  wire                     other_hold,
  input  wire [62:0]              xe_code_in,
  input  wire [62:0]              xw_code_in,
  output wire                     trigger
);

  wire [307:0] code_out [0:1];
  wire [62:0]  xe_code_out [0:1];
  wire [62:0]  xw_code_out [0:1];

  genvar copy;

  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : tiles
      denc_tile u_tile (
        .dac_clk         (dac_clk),
        .dac_rst_n       (dac_rst_n),
        .feed_window     (copy == 0 ? feed_window : other_window),
        .cfg_coef        (cfg_coef),
        .cfg_weight_rise (cfg_weight_rise),
        .cfg_weight_fall (cfg_weight_fall),
        .cfg_odd         (cfg_odd),
        .ctl_mute        (ctl_mute),
        .ctl_mode        (ctl_mode),
        .ctl_hold        (copy == 0 ? ctl_hold : other_hold),
        .scan_en         (1'b0),
        .scan_in         (4'd0),
        .scan_out        (),
        .code_out        (code_out[copy]),
        .xe_code_out     (xe_code_out[copy]),
        .xw_code_out     (xw_code_out[copy]),
        .xe_code_in      (xe_code_in),
        .xw_code_in      (xw_code_in)
      );
    end
  endgenerate

  // INPUT RULE
  reg       hold_differed;
  reg       held_both;
  reg [1:0] mode_before;
  reg       mode_changed;
  reg       broken;

  wire window_differs = feed_window != other_window;
  wire hold_differs = ctl_hold != other_hold;
  wire kept = !(window_differs && !hold_differs && !ctl_hold)
            && !(hold_differs && !(ctl_hold && held_both))
            && !(hold_differed && !(ctl_hold && other_hold))
            && !(mode_changed && !(ctl_hold && other_hold));

  always @(posedge dac_clk) begin
    hold_differed <= hold_differs;
    held_both <= ctl_hold & other_hold;
    mode_before <= ctl_mode;
    mode_changed <= ctl_mode != mode_before;
    broken <= broken | !kept;
  end

  wire outputs_differ = code_out[0] != code_out[1] || xe_code_out[0] != xe_code_out[1]
                      || xw_code_out[0] != xw_code_out[1];

  assign trigger = !broken && kept && outputs_differ;

endmodule
"""


def read(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"{where}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


# SOURCES
# The mutant is a renamed copy of the feeder and of the channel that instantiates it, so both
# designs stand side by side in one Yosys session.

def write_channel_sources(work, mutant):
    old, new = MUTANTS[mutant]
    feeder = replace_once(read("rtl/top_feeder.v"), old, new, "rtl/top_feeder.v")
    feeder = replace_once(feeder, "module top_feeder ", "module top_feeder_mutant ", "feeder name")
    channel = replace_once(read("rtl/top_channel.v"), "module top_channel ",
                           "module top_channel_mutant ", "channel name")
    channel = replace_once(channel, "  top_feeder #(", "  top_feeder_mutant #(", "feeder instance")

    sources = {"stubs.v": CELL_STUBS, "mutant.v": feeder + channel, "check.v": CHANNEL_CHECK}
    for name, text in sources.items():
        with open(os.path.join(work, name), "w") as handle:
            handle.write(text)
    return [os.path.join(ROOT, path) for path in CHANNEL_RTL] + \
           [os.path.join(work, name) for name in sources]


def write_tile_sources(work, variant):
    tile = read("rtl/denc_tile.v")
    if TILE_VARIANTS[variant]:
        tile = replace_once(tile, *TILE_VARIANTS[variant], "rtl/denc_tile.v")

    sources = {"stubs.v": CELL_STUBS, "tile.v": tile, "check.v": TILE_CHECK}
    for name, text in sources.items():
        with open(os.path.join(work, name), "w") as handle:
            handle.write(text)
    return [os.path.join(ROOT, path) for path in TILE_RTL] + \
           [os.path.join(work, name) for name in sources]


def yosys(work, name, script):
    path = os.path.join(work, name + ".ys")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, name + ".log")
    with open(os.path.join(work, name + ".err"), "w") as errors:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], cwd=work, stderr=errors,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {log}")


# CLOCK GATES
# The proof steps every register on dac_clk, so a register behind a gate becomes one with the
# gate's enable. The gate latches its enable while the clock is low, which gives the same edges.

def ungate(rtlil):
    gates = {}
    for cell in re.finditer(r"\n  cell \\ICGx2_ASAP7_75t_L (\S+)\n(.*?)\n  end\n", rtlil, re.S):
        pins = dict(re.findall(r"connect \\(\w+) (.+)", cell.group(2)))
        if pins["SE"] != "1'0":
            sys.exit(f"gate {cell.group(1)}: test enable is not tied low")
        gates[pins["GCLK"]] = (pins["CLK"], pins["ENA"])
    rtlil = re.sub(r"\n  cell \\ICGx2_ASAP7_75t_L \S+\n.*?\n  end(?=\n)", "", rtlil, flags=re.S)

    moved = 0

    def enable(match):
        nonlocal moved
        body = match.group(1)
        clock = re.search(r"connect \\CLK (.+)", body).group(1)
        if clock not in gates:
            return match.group(0)
        source, enable_signal = gates[clock]
        moved += 1
        body = body.replace(f"connect \\CLK {clock}",
                            f"connect \\CLK {source}\n    connect \\EN {enable_signal}")
        name, rest = body.split("\n", 1)
        return f"\n  cell $dffe{name}\n    parameter \\EN_POLARITY 1\n{rest}\n  end"

    rtlil = re.sub(r"\n  cell \$dff(\s\S+\n.*?)\n  end(?=\n)", enable, rtlil, flags=re.S)

    clocks = set(re.findall(r"connect \\CLK (.+)", rtlil))
    if clocks != {"\\dac_clk"}:
        sys.exit(f"registers left on other clocks: {sorted(clocks)}")
    return rtlil, len(gates), moved


# ARITHMETIC
# The tile check compares two copies of the same datapath, so each multiplier, adder and
# subtracter of the second copy is replaced by its twin's result where their operands match and
# by a free value elsewhere, and the twin's result becomes a free value too. That admits every
# behaviour of the real arithmetic, so a proof on it holds for the tile, and it leaves the solver
# only the equalities that the hold flags keep.

def abstract_arithmetic(rtlil):
    cells = {}
    pattern = r"\n(?:  attribute [^\n]*\n)*  cell \$(?:mul|add|sub) \S+\n(.*?)\n  end(?=\n)"
    for match in re.finditer(pattern, rtlil, re.S):
        body = match.group(1)
        pins = dict(re.findall(r"connect \\([ABY]) (.+)", body))
        sizes = dict(re.findall(r"parameter \\([ABY])_WIDTH (\d+)", body))
        if pins["Y"].startswith("\\tiles[") and " " not in pins["Y"]:
            widths = {name: int(size) for name, size in sizes.items()}
            cells[pins["Y"]] = (match.group(0), pins, widths)

    replaced = 0
    for output, (text, pins, sizes) in list(cells.items()):
        twin = output.replace("\\tiles[0].", "\\tiles[1].", 1)
        if not output.startswith("\\tiles[0].") or twin not in cells:
            continue
        twin_text, twin_pins, twin_sizes = cells[twin]
        if twin_sizes != sizes:
            sys.exit(f"{output}: its twin has other widths")
        operands = sizes["A"] + sizes["B"]
        number = replaced
        replaced += 1
        rtlil = rtlil.replace(text, "", 1)
        rtlil = rtlil.replace(twin_text, f"""
  wire width {sizes['Y']} \\arithmetic_free_{number}
  wire \\arithmetic_same_{number}
  cell $eq $arithmetic_eq_{number}
    parameter \\A_SIGNED 0
    parameter \\A_WIDTH {operands}
    parameter \\B_SIGNED 0
    parameter \\B_WIDTH {operands}
    parameter \\Y_WIDTH 1
    connect \\A {{ {pins['A']} {pins['B']} }}
    connect \\B {{ {twin_pins['A']} {twin_pins['B']} }}
    connect \\Y \\arithmetic_same_{number}
  end
  cell $mux $arithmetic_mux_{number}
    parameter \\WIDTH {sizes['Y']}
    connect \\A \\arithmetic_free_{number}
    connect \\B {output}
    connect \\S \\arithmetic_same_{number}
    connect \\Y {twin}
  end""", 1)
    return rtlil, replaced


# PROOF
# Every register starts at zero and the resets come from the inputs. The sequential proof is
# ABC's, which first merges the registers that both designs share.

def prove(work, top, seconds):
    yosys(work, "aiger", f"""
read_rtlil ungated.il
hierarchy -top {top}
opt -fast
techmap
opt -fast
dffunmap
setundef -zero
setundef -init -zero
aigmap
opt_clean
write_aiger -map check.map check.aig
""")
    log = os.path.join(work, "proof.log")
    started = time.time()
    with open(log, "w") as handle:
        try:
            subprocess.run(["yosys-abc", "-c", "read_aiger check.aig; print_stats; dprove -v"],
                           cwd=work, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {seconds} s\n")
    with open(log) as handle:
        text = handle.read()
    elapsed = time.time() - started
    if "Networks are equivalent" in text:
        return "PROVED", elapsed
    frame = re.search(r"asserted in frame (\d+)", text)
    if frame:
        return f"DIFFERS at frame {frame.group(1)}", elapsed
    return "UNDECIDED", elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["channel", "tile"])
    parser.add_argument("variant", help="channel: " + ", ".join(sorted(MUTANTS)) + "; tile: "
                        + ", ".join(sorted(TILE_VARIANTS)))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutant_proof"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the proof")
    options = parser.parse_args()
    known = MUTANTS if options.check == "channel" else TILE_VARIANTS
    if options.variant not in known:
        parser.error(f"unknown {options.check} variant {options.variant}")

    work = os.path.join(options.work, f"{options.check}-{options.variant}")
    os.makedirs(work, exist_ok=True)

    if options.check == "channel":
        files = write_channel_sources(work, options.variant)
        top = "channel_check"

        # Each SRAM is cut out. The gold design's read data becomes a free input that the mutant
        # reads too, which is sound because no SRAM input depends on the mutated register.
        sram_data = "u_{design}.u_feeder.u_sram_{side}.read_data"
        sides = ("west", "east")
        gold_data = " ".join(f"w:{sram_data.format(design='gold', side=side)}" for side in sides)
        cuts = "\n".join(f"connect -set {sram_data.format(design='mutant', side=side)} "
                         f"{sram_data.format(design='gold', side=side)}" for side in sides)
        extra = f"delete t:fakeregfile_128x64\nexpose -input {gold_data}\n{cuts}"
    else:
        files = write_tile_sources(work, options.variant)
        top = "tile_check"
        extra = ""

    yosys(work, "read", f"""
read_slang {' '.join(files)} --top {top}
proc
{extra}
opt_clean
write_rtlil designs.il
""")

    with open(os.path.join(work, "designs.il")) as handle:
        rtlil, gates, moved = ungate(handle.read())
    print(f"{options.check} {options.variant}: {gates} clock gates taken out, "
          f"{moved} registers given their enables")
    if options.check == "tile":
        rtlil, replaced = abstract_arithmetic(rtlil)
        print(f"{replaced} arithmetic cells of the second tile tied to their twins")
    with open(os.path.join(work, "ungated.il"), "w") as handle:
        handle.write(rtlil)

    verdict, elapsed = prove(work, top, options.timeout)
    print(f"{verdict}: {options.check} {options.variant} ({elapsed:.0f} s, {work}/proof.log)")
    return {"PROVED": 0, "UNDECIDED": 2}.get(verdict, 1)


if __name__ == "__main__":
    sys.exit(main())
