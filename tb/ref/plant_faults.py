#!/usr/bin/env python3
"""Writes copies of the reference, each with one planted fault, for its self-test to catch."""

import sys
from pathlib import Path

FAULTS = {
    "wildcard_ignored": (
        "(any_source || header_key[55:32] == post_key[55:32])",
        "(header_key[55:32] == post_key[55:32])",
    ),
    "last_match_wins": (
        "for (slot = posted_head[engine]; slot < posted_tail[engine] && found < 0; slot = slot + 1)\n"
        "          if (posted_live[base + slot]\n              && key_matches",
        "for (slot = posted_head[engine]; slot < posted_tail[engine]; slot = slot + 1)\n"
        "          if (posted_live[base + slot]\n              && key_matches",
    ),
    "reject_not_persistent": (
        "if (post_reject[engine]) begin",
        "if (1'b0) begin",
    ),
    "hash_drops_group": (
        "group < 8",
        "group < 7",
    ),
    "status_dropped": (
        "completion_word(4'd1, engine, posted_status[base + found]",
        "completion_word(4'd1, engine, 2'd0",
    ),
    "header_status_dropped": (
        "completion_word(4'd2, engine, stored_status[base + found]",
        "completion_word(4'd2, engine, 2'd0",
    ),
    "lost_header_kept": (
        "remove_stored(engine, found);\n        expect_completion(completion_word(4'd7",
        "expect_completion(completion_word(4'd7",
    ),
}


def main():
    if len(sys.argv) < 4:
        print("usage: plant_faults.py REFERENCE OUTPUT_DIR FAULT...", file=sys.stderr)
        return 2
    source = Path(sys.argv[1]).read_text()
    output = Path(sys.argv[2])
    status = 0
    for name in sys.argv[3:]:
        if name not in FAULTS:
            print(f"plant_faults: unknown fault {name}", file=sys.stderr)
            status = 1
            continue
        old, new = FAULTS[name]
        if source.count(old) != 1:
            print(f"plant_faults: {name}: text to change found {source.count(old)} times", file=sys.stderr)
            status = 1
            continue
        folder = output / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "tm_reference.v").write_text(source.replace(old, new))
    return status


if __name__ == "__main__":
    sys.exit(main())
