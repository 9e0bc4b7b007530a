"""Writes rtl/rae_recip_seed.sv, the seed table of the reciprocal, from model/rae_float.py."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rae_float as rf  # noqa: E402

HEADER = """// Reciprocal seed table: 1/f is about (base - slope * pos / 1024) / 2^16 on segment index of [1, 2).
// Written by model/gen_recip_seed.py from model/rae_float.py; do not edit.
module rae_recip_seed (
  input  logic [4:0]  index,
  output logic [15:0] base,
  output logic [10:0] slope
);

  always_comb begin
    case (index)
"""

FOOTER = """      default: {base, slope} = {16'd0, 11'd0};
    endcase
  end

endmodule
"""


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lines = [HEADER]
    for index, (base, slope) in enumerate(zip(rf.SEED_BASE, rf.SEED_SLOPE)):
        assert base < 1 << 16 and slope < 1 << 11
        label = "5'd%d:" % index
        lines.append("      %-8s {base, slope} = {16'd%d, 11'd%d};\n" % (label, base, slope))
    lines.append(FOOTER)
    with open(os.path.join(root, 'rtl', 'rae_recip_seed.sv'), 'w') as out:
        out.write(''.join(lines))


if __name__ == '__main__':
    main()
