#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# variants.py
# Broken variants of the message model, each expected to fail
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
SOURCE = ROOT / "model/so_messages.m"

# -----------------------------------------------------------------------------
# Variants: name, change (old text, new text), expected failure
# -----------------------------------------------------------------------------

VARIANTS = [
    ("pwr_req_with_tags_out",
     "The front end raises ``pwr_req`` with tags outstanding.",
     [("  !pwr_req & !pwr_ack & fe_holds_all()\n",
       "  !pwr_req & !pwr_ack & fe_lines = NLINES & !fe_burst & fe_big_need = 0\n"
       "  & (forall w : wave_t do !fe_wave[w].valid end)\n")],
     "return pulse lost to the clamps"),
    ("rst_n_clears_pwr_req",
     "``rst_n`` clears ``pwr_req``.",
     [("  pwr_req  := true;\n  sync_req := true;\n", "  pwr_req  := false;\n  sync_req := true;\n")],
     "restore started with VDD_SO off"),
    ("sync_resets_to_0",
     "The ``pwr_req`` synchronizer resets to 0.",
     [("  pwr_req  := true;\n  sync_req := true;\n", "  pwr_req  := true;\n  sync_req := false;\n")],
     "VDD_SO removed from a live domain"),
    ("tag_counter_kept",
     "The front end keeps its tag counter over a power cycle.",
     [("  pwr_req   := false;\n  fe_next   := 0;\n  fe_oldest := 0;\n", "  pwr_req   := false;\n")],
     'invariant "tag order" failed'),
    ("beat_refused_after_flag",
     "A beat for a tag whose flag is set is refused.",
     [('    assert rob_meta[emit_reg.tag] = 0 "beat for a tag still in use";\n',
       '    assert rob_meta[emit_reg.tag] = 0 & !rob_done[emit_reg.tag] "beat for a tag still in use";\n')],
     "beat for a tag still in use"),
    ("launch_between_batches",
     "A later wave is launched while batches are left.",
     [("    & !batches_left()\n  ==>", "  ==>")],
     "later wave took tags ahead of a batch"),
    ("last_batch_by_tags",
     "A batch counts as the last one by its tags alone.",
     [("    is_batch(w) & fe_wave[w].count = fe_big_need & fe_wave[w].reserved = fe_big_need * MAXL\n",
       "    is_batch(w) & fe_wave[w].count = fe_big_need\n")],
     "later wave took tags ahead of a batch"),
    ("batch_keeps_unused_lines",
     "A batch's record does not return its unused lines.",
     [("    fe_lines := fe_lines + fe_wave[w].reserved - fe_wave[w].used;\n",
       "    if !is_batch(w) then\n"
       "      fe_lines := fe_lines + fe_wave[w].reserved - fe_wave[w].used;\n"
       "    end;\n")],
     'invariant "line ownership" failed'),
    ("batch_ignores_free_tags",
     "A batch takes the tags it needs, free or not.",
     [("  count := min_n(fe_free_tags(), fe_big_need);\n", "  count := min_n(NTAGS, fe_big_need);\n")],
     "batch reserves a tag still in use"),
    ("batch_ignores_need",
     "A batch takes every free tag.",
     [("  count := min_n(fe_free_tags(), fe_big_need);\n", "  count := fe_free_tags();\n")],
     "invariant \"batch within the wave's need\" failed"),
    ("next_batch_while_open",
     "The next batch is reserved before the record of the open one.",
     [("    & fe_big_need > 0 & !batch_open() & fe_free_tags() > 0 & fe_lines >= MAXL\n",
       "    & fe_big_need > 0 & fe_free_tags() > 0 & fe_lines >= MAXL\n")],
     'invariant "one batch open at a time" failed'),
    ("batch_record_all_data",
     "A batch's record counts every tag as carrying data.",
     [("    cmp_reg.data  := fe_wave[w].data;\n",
       "    cmp_reg.data  := fe_wave[w].batch ? fe_wave[w].count : fe_wave[w].data;\n")],
     "deadlock"),
    ("pwr_req_with_batches_left",
     "The front end raises ``pwr_req`` with batches left.",
     [("  return fe_free_tags() = NTAGS & fe_lines = NLINES & !fe_burst & fe_big_need = 0\n",
       "  return fe_free_tags() = NTAGS & fe_lines = NLINES & !fe_burst\n")],
     'invariant "front end silent during the handshake" failed'),
]


def run(name, changes, expected, build, limit):
    text = SOURCE.read_text()
    for old, new in changes:
        if text.count(old) != 1:
            return False, f"change does not apply: {old.strip()[:60]}", 0
        text = text.replace(old, new)

    model = build / f"{name}.m"
    verifier = build / f"{name}.c"
    binary = build / f"{name}.bin"
    log = build / f"{name}.log"
    model.write_text(text)

    # One checker thread gives the shortest counterexample, the same in every run
    subprocess.run(["rumur", "--quiet", "--threads", "1", "--value-type", "int16_t",
                    "--deadlock-detection", "stuck", "--output", str(verifier), str(model)], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(binary), str(verifier), "-lpthread"], check=True)
    try:
        result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return False, "time limit reached", 0
    log.write_text(result.stdout + result.stderr)

    steps = len(re.findall(r"^Rule ", result.stdout, re.M))
    if result.returncode == 0 or "No error found" in result.stdout:
        return False, "no error found", steps
    if expected not in result.stdout:
        found = re.search(r"^\s*(Assertion failed.*|invariant .* failed|deadlock)$", result.stdout, re.M)
        return False, f"failed otherwise: {found.group(1) if found else 'see ' + str(log)}", steps
    return True, expected, steps


def main():
    parser = argparse.ArgumentParser(description="run the broken variants of the message model")
    parser.add_argument("--build", default="build/model/variants")
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for name, change, edits, expected in VARIANTS:
        if arguments.names and name not in arguments.names:
            continue
        start = time.time()
        caught, detail, steps = run(name, edits, expected, build, arguments.limit)
        seconds = time.time() - start
        print(f"{'PASS' if caught else 'FAIL'}  {name}: {detail}, {steps} steps, {seconds:.0f} s  ({change})")
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
