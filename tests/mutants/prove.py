#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants: python3 tests/mutants/prove.py [--out DIR] [--open] [name ...]"""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOLS = pathlib.Path(os.environ.get("PROOF_TOOLS", "/opt/orfs/tools/install/yosys/bin"))
YOSYS = TOOLS / "yosys"
ABC = TOOLS / "yosys-abc"
DPROVE_SECONDS = 300
PDR_SECONDS = 300


class Proof:
    """A mutant written into a copy of one RTL file, and the part of the design that it is proved in.

    changes holds (old, new) pairs of text in that file. keep names the
    instances that stay, as paths from the top with levels joined by "/"
    (a generate scope stays inside its level, as in g_stage[1].u_stage).
    Every other instance beside them, and below a kept instance that has
    kept children or is named in hollow, is cut out. Its outputs become
    inputs that both copies share, and its inputs become outputs that must
    agree. Both copies start from zeros. setting holds (path, old, new)
    changes made to both copies, and clocks asks for every clock edge to be
    found, for a mutant of a clock gate. differs marks a control, a mutant
    that the proof must find.
    """

    def __init__(self, name, design, path, changes, keep, hollow=(), setting=(), clocks=False,
                 differs=False):
        self.name = name
        self.design = design
        self.path = path
        self.changes = changes
        self.keep = keep
        self.hollow = list(hollow)
        self.setting = list(setting)
        self.clocks = clocks
        self.differs = differs


LANE = "designs/txeq_lane.json"
TOP = "designs/txeq.json"

# The interface asks for every reset to be held low for at least four edges.
# Both copies take a reset synchronizer whose output stays low for four edges
# after any low input, which gives every such reset and no shorter one.
RESET_HOLD = [("rtl/txeq_rst_sync.sv", """\
  always_ff @(posedge clk) begin
    first <= rst_n_in;
    rst_n_out <= first;
  end""", """\
  logic [1:0] low_left;

  always_ff @(posedge clk) begin
    first <= rst_n_in;
    if (!first) begin
      low_left <= 2'd3;
    end else if (low_left != 2'd0) begin
      low_left <= low_left - 2'd1;
    end
    rst_n_out <= first && low_left == 2'd0;
  end""")]

# The four weight memories are cut out with their write data and address
# held at 0 while the write enable is low, in both copies. A memory ignores
# them then, and the writer's queue may leave other values there.
WEIGHT_RAMS = [f"u_weight_ram{lane}" for lane in range(4)]
QUIET_WRITES = [("rtl/txeq_wt_ram.sv", "    .wdata_in(wdata),\n    .waddr_in(waddr),",
                 "    .wdata_in(wen ? wdata : '0),\n    .waddr_in(wen ? waddr : '0),")]

# the eighth-turn twiddle of the gradient's second transform stage
EIGHTH = "u_adapt/u_gradient/u_transform/g_stage[1].u_stage/g_multiply.g_eighth.u_twiddle"

# the adaptation with what feeds the write-back, its memories and clock gates cut out
WRITE_BACK = ["u_adapt"] + [f"u_adapt/{name}" for name in
                            ("u_capture", "u_gradient", "u_window", "u_weight_out", "u_acc_pipe")]

# the lane from the inverse transform to the DAC port, with its reset synchronizers
LANE_OUTPUT = ["u_core_rst_sync", "u_dac_rst_sync", "u_inv_transform", "u_output_tags", "u_out_stage",
               "u_dac_fifo", "u_dac_port"]

# the epoch rules of the weight writer's swap flag, for the SWAP state
SWAP_FLAG_RULES = """\
          if (load_accept) begin
          end else if (swap_accept) begin
            swap_epoch <= 1'b0;
          end else if (grant) begin
          end else if (flush) begin
          end else if (toggle) begin
            swap_epoch <= 1'b0;
          end
"""


def eighth_sign(bits):
    """term_im with the sign test of coef_re taken on the given bits"""
    return [("assign term_im = signed_term(coef_im, in_re) + signed_term(coef_re, in_im);",
             "assign term_im = signed_term(coef_im, in_re) + masked_term(coef_re, in_im);"),
            ("  assign diagonal =", f"""\
  function automatic logic signed [TERM_W-1:0] masked_term(input logic signed [COEF_W-1:0] coef,
                                                            input logic signed [DATA_W-1:0] value);
    if (coef > 0) return TERM_W'(value);
    if ($signed({bits}) < 0) return -TERM_W'(value);
    return '0;
  endfunction

  assign diagonal =""")]


PROOFS = [
    # frame builder: the gain tag loads every cycle but the last beat's
    Proof(
        "frame_gain_hold", LANE, "rtl/txeq_frame_builder.sv",
        [("""\
    if (last_beat) begin
      out_page <= build_page;
      out_bypass <= build_bypass;
      out_gain <= build_gain;
    end""", """\
    if (last_beat) begin
      out_page <= build_page;
      out_bypass <= build_bypass;
    end
    if (!last_beat) begin
      out_gain <= build_gain;
    end""")],
        keep=["u_frame_builder", "u_forward_tags", "u_core_rst_sync"]),
    Proof(
        "frame_gain_inverted", LANE, "rtl/txeq_frame_builder.sv",
        [("      out_gain <= build_gain;", "      out_gain <= ~build_gain;")],
        keep=["u_frame_builder", "u_forward_tags", "u_core_rst_sync"], differs=True),

    # registers: the aborted count takes adaptation events without their valid
    Proof(
        "abort_event_code", TOP, "rtl/txeq_regs.sv",
        [("assign epoch_abort_event = adapt_ev_valid & (adapt_ev_code[7:2] == EV_REF_ABORT[7:2]);",
          "assign epoch_abort_event = (adapt_ev_code[7:2] == EV_REF_ABORT[7:2]);")],
        keep=["u_regs", "u_adapt"], hollow=["u_adapt"]),
    Proof(
        "adapt_error_code", TOP, "rtl/txeq_regs.sv",
        [("error_bit(adapt_ev_valid, adapt_ev_code)", "error_bit(1'b1, adapt_ev_code)")],
        keep=["u_regs", "u_adapt"], hollow=["u_adapt"], differs=True),

    # registers: a weight writer event never reads as LB_FRAME_ERR
    Proof(
        "writer_frame_error", TOP, "rtl/txeq_regs.sv",
        [("error_bit(writer_ev_valid, writer_ev_code)",
          "error_bit(writer_ev_valid & (writer_ev_code != EV_LB_FRAME_ERR), writer_ev_code)")],
        keep=["u_regs", "u_wt_writer"]),
    Proof(
        "writer_swap_error", TOP, "rtl/txeq_regs.sv",
        [("error_bit(writer_ev_valid, writer_ev_code)",
          "error_bit(writer_ev_valid & (writer_ev_code != EV_SWAP_REJECT), writer_ev_code)")],
        keep=["u_regs", "u_wt_writer"], differs=True),

    # registers: a weight writer event never reads as MON_RESET or TIMEOUT
    Proof(
        "writer_monitor_error", TOP, "rtl/txeq_regs.sv",
        [("error_bit(writer_ev_valid, writer_ev_code)",
          "error_bit(writer_ev_valid & (writer_ev_code != EV_MON_RESET), writer_ev_code)")],
        keep=["u_regs", "u_wt_writer"]),
    Proof(
        "writer_timeout_error", TOP, "rtl/txeq_regs.sv",
        [("error_bit(writer_ev_valid, writer_ev_code)",
          "error_bit(writer_ev_valid & (writer_ev_code != EV_TIMEOUT), writer_ev_code)")],
        keep=["u_regs", "u_wt_writer"]),
    Proof(
        "writer_load_error", TOP, "rtl/txeq_regs.sv",
        [("error_bit(writer_ev_valid, writer_ev_code)",
          "error_bit(writer_ev_valid & (writer_ev_code != EV_LOAD_REJECT), writer_ev_code)")],
        keep=["u_regs", "u_wt_writer"], differs=True),

    # registers: the completed count takes an adaptation event code without its valid
    Proof(
        "done_event_code", TOP, "rtl/txeq_regs.sv",
        [("assign epoch_done_event = adapt_ev_valid & (adapt_ev_code == EV_EPOCH_DONE);",
          "assign epoch_done_event = (adapt_ev_code == EV_EPOCH_DONE);")],
        keep=["u_regs", "u_adapt"], hollow=["u_adapt"]),
    Proof(
        "done_event_held_code", TOP, "rtl/txeq_regs.sv",
        [("assign epoch_done_event = adapt_ev_valid & (adapt_ev_code == EV_EPOCH_DONE);",
          "assign epoch_done_event = (adapt_ev_code == EV_ARM_REJECT);")],
        keep=["u_regs", "u_adapt"], hollow=["u_adapt"], differs=True),

    # registers: EPOCH_DONE matched without bit 3 of the code, which no
    # adaptation event has, since the capture's abort codes are constants
    Proof(
        "done_code_bit", TOP, "rtl/txeq_regs.sv",
        [("(adapt_ev_code == EV_EPOCH_DONE)",
          "({adapt_ev_code[7:4], 1'b0, adapt_ev_code[2:0]} == EV_EPOCH_DONE)")],
        keep=["u_regs", "u_adapt", "u_adapt/u_capture"]),
    Proof(
        "done_code_top", TOP, "rtl/txeq_regs.sv",
        [("(adapt_ev_code == EV_EPOCH_DONE)",
          "({adapt_ev_code[7:5], 1'b0, adapt_ev_code[3:0]} == EV_EPOCH_DONE)")],
        keep=["u_regs", "u_adapt", "u_adapt/u_capture"], differs=True),

    # registers: CTRL and TIMEOUT read at 0x09 and 0x0B too, which the
    # decoder never passes with a valid read
    Proof(
        "read_ctrl_high", TOP, "rtl/txeq_regs.sv",
        [("      REG_CTRL: rd_data", "      REG_CTRL, 8'h09: rd_data")],
        keep=["u_pkt_dec", "u_regs", "u_status"]),
    Proof(
        "read_timeout_high", TOP, "rtl/txeq_regs.sv",
        [("      REG_TIMEOUT: rd_data", "      REG_TIMEOUT, 8'h0B: rd_data")],
        keep=["u_pkt_dec", "u_regs", "u_status"]),
    Proof(
        "read_drops_ctrl", TOP, "rtl/txeq_regs.sv",
        [("      REG_CTRL: rd_data", "      REG_CTRL, REG_FIFO_DROPS: rd_data")],
        keep=["u_pkt_dec", "u_regs", "u_status"], differs=True),

    # decoder: the last load beat flagged from the payload count alone
    Proof(
        "load_last_count", TOP, "rtl/txeq_pkt_dec.sv",
        [("load_beat_last <= payload & busy_load & (remaining == 8'd1);",
          "load_beat_last <= (remaining == 8'd1);")],
        keep=["u_pkt_dec", "u_wt_writer"]),
    Proof(
        "load_last_early", TOP, "rtl/txeq_pkt_dec.sv",
        [("load_beat_last <= payload & busy_load & (remaining == 8'd1);",
          "load_beat_last <= payload & busy_load & (remaining == 8'd46);")],
        keep=["u_pkt_dec", "u_wt_writer"], differs=True),

    # decoder: a load beat flagged in every cycle, at the register's input or at its output
    Proof(
        "load_beat_always", TOP, "rtl/txeq_pkt_dec.sv",
        [("load_beat_valid <= payload & busy_load;", "load_beat_valid <= 1'b1;")],
        keep=["u_pkt_dec", "u_wt_writer"] + WEIGHT_RAMS, hollow=WEIGHT_RAMS, setting=QUIET_WRITES),
    Proof(
        "load_beat_output", TOP, "rtl/txeq_pkt_dec.sv",
        [("      load_beat_valid <= 1'b0;", "      load_beat_held <= 1'b0;"),
         ("load_beat_valid <= payload & busy_load;", "load_beat_held <= payload & busy_load;"),
         ("  logic [ACC_ADDR_W-1:0] next_entry;\n", """\
  logic [ACC_ADDR_W-1:0] next_entry;
  logic                  load_beat_held;

  assign load_beat_valid = 1'b1;
""")],
        keep=["u_pkt_dec", "u_wt_writer"] + WEIGHT_RAMS, hollow=WEIGHT_RAMS, setting=QUIET_WRITES),
    Proof(
        "load_beat_acc", TOP, "rtl/txeq_pkt_dec.sv",
        [("load_beat_valid <= payload & busy_load;",
          "load_beat_valid <= payload & busy_load & (remaining != 8'd46);")],
        keep=["u_pkt_dec", "u_wt_writer"] + WEIGHT_RAMS, hollow=WEIGHT_RAMS, setting=QUIET_WRITES,
        differs=True),

    # decoder: bit 3 of the next accumulator entry clears while no payload comes
    Proof(
        "entry_bit_idle", TOP, "rtl/txeq_pkt_dec.sv",
        [("""\
    end else if (payload) begin
      next_entry <= next_entry + 1'b1;
    end""", """\
    end else if (payload) begin
      next_entry <= next_entry + 1'b1;
    end else begin
      next_entry[3] <= 1'b0;
    end""")],
        keep=["u_pkt_dec", "u_adapt"], hollow=["u_adapt"]),
    Proof(
        "entry_bit_payload", TOP, "rtl/txeq_pkt_dec.sv",
        [("      next_entry <= next_entry + 1'b1;", "      next_entry <= (next_entry + 1'b1) & 7'h77;")],
        keep=["u_pkt_dec", "u_adapt"], hollow=["u_adapt"], differs=True),

    # decoder: the COMMAND arm strobe without its reset, under resets of four edges
    Proof(
        "arm_strobe_reset", TOP, "rtl/txeq_pkt_dec.sv",
        [("      cmd_arm <= 1'b0;\n", ""),
         ("      cmd_arm <= header & good_reg_wr & (address == REG_COMMAND) & beat_data[0];\n", ""),
         ("  // payload and address registers\n", """\
  always_ff @(posedge clk) begin
    cmd_arm <= header & good_reg_wr & (address == REG_COMMAND) & beat_data[0];
  end

  // payload and address registers
""")],
        keep=["u_pkt_dec", "u_smp_rx", "u_regs", "u_adapt", "u_core_rst_sync"], hollow=["u_adapt"],
        setting=RESET_HOLD),
    Proof(
        "busy_reset", TOP, "rtl/txeq_pkt_dec.sv",
        [("      busy <= 1'b0;\n      busy_load <= 1'b0;\n      remaining <= '0;",
          "      busy_load <= 1'b0;\n      remaining <= '0;")],
        keep=["u_pkt_dec", "u_smp_rx", "u_regs", "u_adapt", "u_core_rst_sync"], hollow=["u_adapt"],
        setting=RESET_HOLD, differs=True),

    # weight writer: the swap flag keeps the IDLE and LOAD rules in SWAP where it had them in LOAD
    Proof(
        "swap_flag_state", TOP, "rtl/txeq_wt_writer.sv",
        [("            swap_epoch <= 1'b0;\n            wt_page <= ~wt_page;\n          end else if (grant)",
          "            if (state != LOAD) swap_epoch <= 1'b0;\n            wt_page <= ~wt_page;\n"
          "          end else if (grant)"),
         ("            swap_epoch <= 1'b0;\n            wt_page <= ~wt_page;\n          end\n        end\n        EPOCH",
          "            if (state != LOAD) swap_epoch <= 1'b0;\n            wt_page <= ~wt_page;\n"
          "          end\n        end\n        EPOCH"),
         ("          if (lanes_follow) begin\n            state <= IDLE;\n          end\n",
          "          if (lanes_follow) begin\n            state <= IDLE;\n          end\n" + SWAP_FLAG_RULES)],
        keep=["u_wt_writer", "u_adapt", "u_adapt/u_weight_out"]),
    Proof(
        "swap_flag_lost", TOP, "rtl/txeq_wt_writer.sv",
        [("swap_epoch <= 1'b1;", "swap_epoch <= 1'b0;")],
        keep=["u_wt_writer", "u_adapt", "u_adapt/u_weight_out"], differs=True),

    # gradient transform: the sign test of the eighth-turn twiddle's coef_re in term_im
    Proof(
        "eighth_sign_bit", TOP, "rtl/txeq_rotate_eighth.sv",
        eighth_sign("{coef[COEF_W-1], 1'b0, coef[COEF_W-3:0]}"), keep=[EIGHTH]),
    Proof(
        "eighth_sign_top", TOP, "rtl/txeq_rotate_eighth.sv",
        eighth_sign("{1'b0, coef[COEF_W-2:0]}"), keep=[EIGHTH], differs=True),

    # memory clock gates held open by their test enable
    Proof(
        "weight_gate_open", TOP, "rtl/txeq_wt_ram.sv",
        [(".test_enable(scan_en)", ".test_enable(1'b1)")],
        keep=["u_weight_ram2"], clocks=True),
    Proof(
        "weight_gate_shut", TOP, "rtl/txeq_wt_ram.sv",
        [(".enable(wen), .test_enable(scan_en)", ".enable(1'b0), .test_enable(scan_en)")],
        keep=["u_weight_ram2"], clocks=True, differs=True),
    Proof(
        "accum_gate_open", TOP, "rtl/txeq_acc_ram.sv",
        [("u_read_gate (.clk(clk), .enable(read_enable), .test_enable(scan_en)",
          "u_read_gate (.clk(clk), .enable(read_enable), .test_enable(1'b1)")],
        keep=["u_adapt/u_accum_ram"], clocks=True),
    Proof(
        "accum_gate_shut", TOP, "rtl/txeq_acc_ram.sv",
        [("u_read_gate (.clk(clk), .enable(read_enable), .test_enable(scan_en)",
          "u_read_gate (.clk(clk), .enable(1'b0), .test_enable(scan_en)")],
        keep=["u_adapt/u_accum_ram"], clocks=True, differs=True),
]

# Equivalent mutants whose proofs do not close yet, run by --open alone
OPEN = [
    # status export path, with the whole write-back source
    Proof(
        "export_room_open", TOP, "rtl/txeq_status.sv",
        [("assign exp_room = export_open & (fifo_count_next < FIFO_W'(EXPORT_DEPTH));",
          "assign exp_room = export_open;")],
        keep=["u_status", "u_wt_writer"] + WRITE_BACK),
    Proof(
        "export_all_in_never", TOP, "rtl/txeq_status.sv",
        [("""\
    end else if (fifo_push && exp_last) begin
      all_in <= 1'b1;
    end else if""", "    end else if")],
        keep=["u_status", "u_wt_writer"] + WRITE_BACK),
    Proof(
        "export_all_in_clear", TOP, "rtl/txeq_status.sv",
        [("end else if (take && words_left == 8'd1) begin", "end else if (!(take && words_left == 8'd1)) begin")],
        keep=["u_status", "u_wt_writer"] + WRITE_BACK),
    Proof(
        "export_pack_hold", TOP, "rtl/txeq_status.sv",
        [("      pack_count <= pack_left;", "      pack_count <= {1'b0, pack_left[5:0]};")],
        keep=["u_status", "u_wt_writer"] + WRITE_BACK),

    # lane: the DAC FIFO's read pointer one ahead after an edge that reads nothing
    Proof(
        "fifo_read_ahead", LANE, "rtl/txeq_async_fifo.sv",
        [("""\
      end else if (rinc & rvalid) begin
        read_bin <= read_bin + 1'b1;
        read_gray <= to_gray(read_bin + 1'b1);
      end""", """\
      end else begin
        if (rinc & rvalid) begin
          read_bin <= read_bin + 1'b1;
        end
        read_gray <= to_gray(read_bin + 1'b1);
      end""")],
        keep=LANE_OUTPUT, setting=RESET_HOLD),

    # lane: valid bits of the inverse transform without their reset, under resets of four edges
    Proof(
        "merge_valid_reset", LANE, "rtl/txeq_real_split.sv",
        [("""\
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= turned_valid;""", """\
    out_valid <= turned_valid;
    if (!rst_n) begin
      out_start <= 1'b0;
    end else begin""")],
        keep=LANE_OUTPUT, setting=RESET_HOLD),
    Proof(
        "dit_turned_reset", LANE, "rtl/txeq_sdf_dit_stage.sv",
        [("""\
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turned_valid <= 1'b0;
      end else begin
        turned_valid <= in_valid;
      end
    end""", """\
    always_ff @(posedge clk) begin
      turned_valid <= in_valid;
    end""")],
        keep=LANE_OUTPUT, setting=RESET_HOLD),
    Proof(
        "twiddle_valid_reset", LANE, "rtl/txeq_cmul.sv",
        [("""\
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
      out_valid <= valid_pipe[1];
    end""", """\
    valid_pipe <= {valid_pipe[0], in_valid};
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_pipe[1];
    end""")],
        keep=LANE_OUTPUT, setting=RESET_HOLD),

    # gradient: the memory read valid held at 1
    Proof(
        "gradient_fetch_held", TOP, "rtl/txeq_gradient.sv",
        [("""\
  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= feeding;
  end""", "  assign fetch_valid = 1'b1;")],
        keep=["u_adapt/u_gradient"]),
]


def run(command, log, cwd, seconds=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {seconds} s\n")
            return None


def design_files(proof):
    description = json.loads((ROOT / proof.design).read_text())
    files = [ROOT / name for name in description["files"]]
    if description.get("macros"):
        files += sorted((ROOT / "rtl/macros").glob("*.v")) + [ROOT / "tests/models/ICGx1_ASAP7_75t_L.v"]
    return description["top"], files


def edited(path, changes, name):
    text = (ROOT / path).read_text()
    for old, new in changes:
        if text.count(old) != 1:
            raise SystemExit(f"{name}: the text to change is not found exactly once in {path}")
        text = text.replace(old, new)
    return text


def copies(proof, folder, files):
    """The gold and gate file lists: the setting in both copies, the mutant in the gate alone."""
    gold = {}
    for path, old, new in proof.setting:
        gold.setdefault(path, []).append((old, new))
    gate = {path: list(changes) for path, changes in gold.items()}
    gate.setdefault(proof.path, []).extend(proof.changes)

    lists = []
    for side, changes in (("gold", gold), ("gate", gate)):
        chosen = []
        for entry in files:
            relative = str(entry.relative_to(ROOT))
            if relative in changes:
                entry = folder / side / entry.name
                entry.parent.mkdir(exist_ok=True)
                entry.write_text(edited(relative, changes[relative], proof.name))
            chosen.append(entry)
        lists.append(chosen)
    return lists


def pattern(name):
    # select takes [ and ] as a character class, so each stands for any one character
    return name.replace("[", "?").replace("]", "?")


def cut_script(proof, top):
    """Yosys commands that cut out every instance but the kept ones and their parents."""
    kept = {}
    for path in proof.keep:
        levels = path.split("/")
        for depth in range(len(levels)):
            kept.setdefault("/".join(levels[:depth]), set()).add(levels[depth])
    for path in proof.hollow:
        kept.setdefault(path, set())

    lines = []
    for parent in sorted(kept):
        module = pattern(f"*${top}.{parent.replace('/', '.')}") if parent else top
        selection = f"{module}/t:txeq_* {module}/t:fake* %u"
        for name in sorted(kept[parent]):
            lines.append(f"select -assert-count 1 {module}/{pattern(name)}")
            selection += f" {module}/{pattern(name)} %d"
        lines.append(f"select -assert-min 1 {module}/t:txeq_*")
        lines.append(f"setattr -mod -set keep_hierarchy 1 {selection} %M")
    lines.append("flatten")
    lines.append(f"expose -evert {top}/t:txeq_* {top}/t:fake* %u")
    lines.append(f"select -assert-none {top}/t:txeq_* {top}/t:fake* %u")
    return "\n".join(lines)


def prepare(proof, top, files, name):
    """Commands that read one copy and leave it flat as module name."""
    sources = " ".join(map(str, files))
    return f"""\
read_slang --keep-hierarchy --top {top} {sources}
hierarchy -top {top}
proc
{cut_script(proof, top)}
hierarchy -top {top}
rename {top} {name}
design -stash {name}
"""


def settled(path):
    """True where the register correspondence alone ties the miter's output to 0."""
    if not path.exists():
        return False
    lines = path.read_bytes().split(b"\n")
    header = lines[0].split()
    latches, outputs = int(header[3]), int(header[4])
    return outputs > 0 and all(line.split()[0] == b"0" for line in lines[1 + latches:1 + latches + outputs])


def prove(proof, out):
    folder = out / proof.name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    top, files = design_files(proof)
    gold_files, gate_files = copies(proof, folder, files)

    # Clock gates act on edges, so their mutants are proved with every clock
    # as an input whose edges are found, and not with one step a cycle.
    timing = "clk2fflogic" if proof.clocks else "async2sync"
    script = prepare(proof, top, gold_files, "gold") + prepare(proof, top, gate_files, "gate") + f"""\
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
memory_map
opt_clean
setundef -undriven -zero
{timing}
dffunmap
techmap
opt -fast
dffunmap
setundef -zero
setundef -init -zero
aigmap
opt_clean
stat
write_aiger -zinit -map miter.map miter.aig
"""
    (folder / "miter.ys").write_text(script)
    if run([str(YOSYS), "-q", "-l", "miter.log", "miter.ys"], folder / "miter.run.log", folder) != 0:
        return "error", f"the miter was not built, see {folder / 'miter.log'}"

    # ABC's dprove (retiming, latch correspondence, induction, interpolation)
    # closes what a relation between registers of the two copies proves, and
    # pdr after register correspondence the rest.
    run([str(ABC), "-c", "read_aiger miter.aig; strash; dprove"], folder / "dprove.log", folder, DPROVE_SECONDS)
    log = (folder / "dprove.log").read_text()
    if "Networks are equivalent" in log:
        return "equivalent", ""
    if re.search(r"asserted in frame|are not equivalent", log):
        return "differs", ""

    commands = f"read_aiger miter.aig; strash; &get; &scorr; &put; write_aiger merged.aig; pdr -T {PDR_SECONDS}"
    run([str(ABC), "-c", commands], folder / "pdr.log", folder)
    log = (folder / "pdr.log").read_text()
    if "Property proved" in log or settled(folder / "merged.aig"):
        return "equivalent", ""
    if re.search(r"asserted in frame|was asserted|Counter-example", log):
        return "differs", ""
    return "undecided", f"see {folder / 'pdr.log'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="proofs to run (default all): " + ", ".join(p.name for p in PROOFS))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/mut/proofs")
    parser.add_argument("--open", action="store_true", help="the proofs that do not close yet: "
                        + ", ".join(p.name for p in OPEN))
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side, one process each")
    args = parser.parse_args()
    listed = OPEN if args.open else PROOFS
    chosen = [proof for proof in listed if not args.names or proof.name in args.names]
    if args.names and len(chosen) != len(args.names):
        parser.error("unknown proof name")

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda proof: prove(proof, args.out.resolve()), chosen))
    for proof, (verdict, note) in zip(chosen, results):
        wanted = "differs" if proof.differs else "equivalent"
        status = "PASS" if verdict == wanted else "FAIL"
        failed += status == "FAIL"
        print(f"{status} {proof.name}: {verdict} (wanted {wanted}) {note}".rstrip())
    print(f"proofs: {len(chosen) - failed} of {len(chosen)} as wanted")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
