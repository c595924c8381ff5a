#!/usr/bin/env python3
# =============================================================================
# mutants.py : mutant and faulty copies of RTL modules
# =============================================================================
import pathlib
import sys

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------
# Each copy names its source, the file it is written to and its substitutions.
# A renamed module can stand beside the original in one simulation. A copy
# that keeps its name replaces the original in the build.

SEQ = "rtl/tile/bfe_pair_seq.v"
SEQ_NAME = ("module bfe_pair_seq (", "module {name} (")

COPIES = {
    "seq_m93": (SEQ, "seq_m93.v", [
        SEQ_NAME,
        ("sweep      <= sweep + 3'd1;", "sweep      <= sweep + 3'd0;"),
    ]),
    "seq_m102": (SEQ, "seq_m102.v", [
        SEQ_NAME,
        ("            w1_round   <= round_a;\n"
         "            w1_index   <= index_a;\n"
         "        end\n",
         "            w1_index   <= index_a;\n"
         "        end else begin\n"
         "            w1_round   <= round_a;\n"
         "        end\n"),
    ]),
    "seq_m95": (SEQ, "seq_m95.v", [
        SEQ_NAME,
        ("((state == IDLE) & start)", "(1'b1 & start)"),
    ]),
    "seq_m27": (SEQ, "seq_m27.v", [
        SEQ_NAME,
        ("stage_valid[k] <= 2'b00;", "if (k != 8) stage_valid[k] <= 2'b00;"),
    ]),
    "seq_bad317": (SEQ, "seq_bad317.v", [
        SEQ_NAME,
        ("sweep <= sweep + 3'd1;", "sweep <= sweep + 3'd0;"),
    ]),
    "seq_bad102": (SEQ, "seq_bad102.v", [
        SEQ_NAME,
        ("w1_round   <= round_a;", "w1_round   <= w1_round + 2'd1;"),
    ]),
    "seq_bad_angle": (SEQ, "seq_bad_angle.v", [
        SEQ_NAME,
        ("assign vector_write[1] = stage_valid[8][1] & vector_1 & (stage_dest[8][7:4] != NONE);",
         "assign vector_write[1] = 1'b0;"),
    ]),
    "hazard_stall": ("rtl/tile/bfe_hazard.v", "hazard_stall/bfe_hazard.v", [
        ("wire use_two = (kind == VEC2) | (kind == ROTR) |", "wire use_two = (kind == VEC2) |"),
    ]),
    "hazard_single": ("rtl/tile/bfe_hazard.v", "hazard_single/bfe_hazard.v", [
        ("wire use_re  = both | ~half;", "wire use_re  = both;"),
    ]),
    "writeback_bad": ("rtl/tile/bfe_writeback.v", "writeback_bad/bfe_writeback.v", [
        ("assign write_re = port_on & re_on;", "assign write_re = port_on;"),
    ]),
    "tile_m27": ("rtl/tile/bfe_tile.v", "tile_m27.v", [
        ("module bfe_tile (", "module tile_m27 ("),
        ("bfe_pair_seq u_seq (", "seq_m27 u_seq ("),
    ]),
    "sched_bad": ("rtl/top/bfe_sched.v", "probe_bad/bfe_sched.v", [
        ("idle <= (idle & ~({NUM_TILES{assign_now}} & chosen))", "idle <= idle"),
    ]),
    "load_bad": ("rtl/tile/bfe_tile_load.v", "probe_bad/bfe_tile_load.v", [
        ("if (release_tile) begin", "if (1'b1) begin"),
    ]),
    # Command register: a write keeps both commands pending unless cmd_taken
    # is high in its cycle (tests/cmd/run.sh)
    "cmd_or": ("rtl/top/bfe_apb_regs.v", "cmd_or/bfe_apb_regs.v", [
        ("cmd_pending <= (cmd_pending & {2{~cmd_taken}}) | apb_pwdata[1:0];",
         "cmd_pending <= (cmd_pending | {2{~cmd_taken}}) | apb_pwdata[1:0];"),
    ]),
}


def write_copy(root, out, name):
    source, target, substitutions = COPIES[name]
    text = (root / source).read_text()
    for old, new in substitutions:
        new = new.replace("{name}", name)

        # A text that is missing or repeated stops the run, to avoid a copy
        # that no longer stands for the mutant after an RTL edit.
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutants.py: {name}: '{old.splitlines()[0]}' found {count} times in {source}")
        text = text.replace(old, new)
    path = out / target
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"{name:14s} {path}")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: mutants.py OUT_DIR NAME...")
    root = pathlib.Path(__file__).resolve().parents[2]
    out = pathlib.Path(sys.argv[1])
    for name in sys.argv[2:]:
        if name not in COPIES:
            sys.exit(f"mutants.py: unknown copy {name}")
        write_copy(root, out, name)


if __name__ == "__main__":
    main()
