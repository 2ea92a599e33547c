#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# replay_timer.py : fixed timer output that disagrees with itself
# ----------------------------------------------------------------------------

import os
import sys
from pathlib import Path

# The flop figure stays at 2.5 ns while one flop is listed at 2.9 ns.
SINKS = {
    "low_maximum": ["flop 2.5000 2.3000 first_reg/CLK",
                    "flop 2.9000 2.6000 second_reg/CLK",
                    "memory 2.4000 2.2000 u_mem/A_CLK"],
    "garbled":     ["flop 2.5000 2.3000 first_reg/CLK",
                    "flop 2.9000 second_reg/CLK",
                    "memory 2.4000 2.2000 u_mem/A_CLK"],
}

FIGURES = [
    ("setup_wns_ns", 1.0), ("setup_tns_ns", 0.0), ("hold_wns_ns", 0.1), ("hold_tns_ns", 0.0),
    ("origin_late_ns", 0.01), ("origin_early_ns", 0.01), ("sinks", 3), ("flops", 2), ("memories", 1),
    ("insertion_flop_ns", 2.5), ("insertion_memory_ns", 2.4), ("insertion_min_ns", 2.2),
    ("earliest_late_ns", 2.4), ("skew_ns", 0.1),
]

case = sys.argv[1]
out = Path(os.environ["CHECK_OUT"])
(out / "sinks.txt").write_text("\n".join(SINKS[case]) + "\n")
for name, value in FIGURES:
    print(f"FIGURE {name} {value:.4f}")
print(f"FLAT DONE {os.environ['SIGNOFF_MODE']} {os.environ['SIGNOFF_CORNER']}")
