#!/usr/bin/env python3
# Register port without its acknowledge reset

import sys
from pathlib import Path

source_name = sys.argv[2] if len(sys.argv) > 2 else "rtl/reg_port.sv"
source = Path(source_name).read_text()
target = Path(sys.argv[1])

# Drop the reset value of reg_ack, so the acknowledge stays unknown after reset
reset_line = "      reg_ack    <= 1'b0;\n"
if source.count(reset_line) != 1:
    sys.exit(f"x-check-bad: the reset of reg_ack is not found in {source_name}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(source.replace(reset_line, ""))
print(f"x-check-bad: {target} has no reset value for reg_ack")
