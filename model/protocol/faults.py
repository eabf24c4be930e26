#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

FAULTS = [
    ("flush_frees_play_slot", "merge_messages.m", [
        ("""      if !window[p][k].reading then
        clear_tag(p, k);
      endif;""",
         """      window[p][k].valid := false;
      undefine window[p][k].seq;"""),
        ("    window[p][k].reading -> window[p][k].valid", "    true"),
    ], 'invariant "slot written while held or read" failed'),

    ("unsynced_accept_busy_slot", "merge_messages.m", [
        ("""        if !window[p][k].valid & !window[p][k].reading then
          accept(p, s);
        endif;
      else""",
         """        accept(p, s);
      else"""),
    ], 'invariant "slot written while held or read" failed'),

    ("tag_kept_unless_behind", "merge_messages.m", [
        ("  SEQS: 8;", "  SEQS: 16;"),
        ("    elsif in_range(s) then", "    elsif ahead(s, next_seq) >= 0 then"),
    ], 'invariant "held tag outside the window" failed'),

    ("no_loss_declared", "merge_messages.m", [
        ("""rule "declare lost"
  synced""", """rule "declare lost"
  false & synced"""),
    ], 'liveness property "merge advances" violated'),

    ("loss_beside_tag_write", "merge_pipeline.m", [
        ("""    hold := (!reading | last_read) & (holds(next_seq) & room | lose);""",
         """    hold := (!reading | last_read) & holds(next_seq) & room;"""),
    ], 'invariant "held tag outside the window" failed'),

    ("play_tag_matchable", "merge_pipeline.m", [
        ("  return tags[s % SLOTS].valid & tags[s % SLOTS].seq = s & !tags[s % SLOTS].played;",
         "  return tags[s % SLOTS].valid & tags[s % SLOTS].seq = s & !tags[s % SLOTS].read_done;"),
    ], "committed slot still being read"),

    ("slot_free_at_commit", "merge_pipeline.m", [
        ("  return !tags[k].valid | tags[k].read_done;",
         "  return !tags[k].valid | tags[k].played;"),
    ], 'invariant "filter writes a slot in use" failed'),

    ("write_wait_one", "merge_pipeline.m", [
        ("  MAX_WAIT: 2;", "  MAX_WAIT: 1;"),
    ], "write waited too long"),
]


def run(name, source, edits, expected, build, threads, limit):
    text = Path(source).read_text()
    for old, new in edits:
        if old not in text:
            return f"{name}: edit does not apply"
        text = text.replace(old, new)

    model = build / f"fault_{name}.m"
    model.write_text(text)
    program = build / f"fault_{name}"
    translate = subprocess.run(["rumur", "--threads", threads, "--output", f"{program}.c", str(model)],
                               capture_output=True, text=True)
    if translate.returncode != 0:
        return f"{name}: rumur failed: {translate.stderr.strip()}"
    build_result = subprocess.run(["cc", "-O2", "-mcx16", "-pthread", "-o", str(program), f"{program}.c"])
    if build_result.returncode != 0:
        return f"{name}: cc failed"

    try:
        result = subprocess.run([str(program)], capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return f"{name}: no verdict in {limit} s"
    (build / f"fault_{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0 or expected not in result.stdout + result.stderr:
        return f"{name}: expected '{expected}', exit code {result.returncode}"
    return None


def main():
    build = Path(sys.argv[1])
    threads = sys.argv[2]
    limit = int(sys.argv[3])
    failures = []
    for name, source, edits, expected in FAULTS:
        problem = run(name, source, edits, expected, build, threads, limit)
        print(f"{name}: {'caught' if problem is None else problem}")
        if problem:
            failures.append(problem)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
