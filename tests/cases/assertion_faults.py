#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# FAULTS
# Each is one edit of one line, given by the text it replaces.
FAULTS = {
    # hdr_ready no longer falls for an injected write, so a header can take the write's slot
    "slot-collision": (
        "front/clt_front.sv",
        "hdr_ready <= rst_n && init_done_q && !inj_valid && (credit_next != 5'd0);",
        "hdr_ready <= rst_n && init_done_q && (credit_next != 5'd0);",
    ),
    # The store is one entry short of what the front's credits admit
    "result-overflow": (
        "top/clt_result_fifo.sv",
        "localparam int DEPTH = RESULT_SLOTS - 1;",
        "localparam int DEPTH = RESULT_SLOTS - 2;",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with one fault that breaks one assertion.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--rtl", default="rtl", help="RTL folder to copy")
    parser.add_argument("--out", required=True, help="folder for the copy, replaced if it exists")
    args = parser.parse_args()

    source = Path(args.rtl)
    copy = Path(args.out)
    if not source.is_dir():
        sys.exit(f"assertion_faults: no RTL folder {source}")
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)

    # The text must stand exactly once, so that a changed line stops the check
    # instead of leaving the copy unfaulted.
    relative, old, new = FAULTS[args.fault]
    target = copy / relative
    text = target.read_text()
    found = text.count(old)
    if found != 1:
        sys.exit(f"assertion_faults: {args.fault}: found {found} times in {source / relative}: {old}")
    target.write_text(text.replace(old, new))
    print(f"planted {args.fault} in {source / relative}")
    print(f"  was: {old}")
    print(f"  now: {new}")


if __name__ == "__main__":
    main()
