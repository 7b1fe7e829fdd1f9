#!/usr/bin/env python3
"""Slew that the kit's strongest buffers give at a bank address or mask pin.

Prints, for each corner, the output slew of buf_8, buf_12 and buf_16 into
the pin's 6.89 fF and 20 um of wire, from the kit's Liberty tables, in the
kit's thresholds (20 to 80%) and in the bank view's (10 to 90%), in which
the timer reports the slew at the pin. The specification's limits for the
bank pins (Budgets: bank pin slew) are the best of these, rounded up to
5 ps, and never under the bank view's own 0.04 ns.
"""
import math
import os
import re
import sys

PIN_PF = 0.00689           # the bank view's capacitance on addr0, addr1, wmask0
WIRE_PF_PER_UM = 0.000135  # routed met1 to met3, as extracted at the banks
WIRE_UM = 20.0
INPUT_SLEW_NS = 0.15       # the buffer's own input slew, at most
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CELLS = ["buf_8", "buf_12", "buf_16"]
BANK_VIEW_LIMIT = 0.04


def table(body, kind):
    match = re.search(kind + r'\s*\("[^"]+"\)\s*\{(.*?)\}', body, re.S)
    if not match:
        raise ValueError(f"no {kind} table")
    text = match.group(1)
    index_1 = [float(v) for v in re.search(r'index_1\s*\("([^"]+)"\)', text).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2\s*\("([^"]+)"\)', text).group(1).split(",")]
    rows = [[float(v) for v in row.split(",")]
            for row in re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*?)\);", text, re.S).group(1))]
    return index_1, index_2, rows


def lookup(tab, slew, load):
    index_1, index_2, rows = tab

    def segment(axis, value):
        for k in range(len(axis) - 1):
            if value <= axis[k + 1]:
                return k
        return len(axis) - 2
    a, b = segment(index_1, slew), segment(index_2, load)
    fx = (slew - index_1[a]) / (index_1[a + 1] - index_1[a])
    fy = (load - index_2[b]) / (index_2[b + 1] - index_2[b])
    return (rows[a][b] * (1 - fx) * (1 - fy) + rows[a][b + 1] * (1 - fx) * fy
            + rows[a + 1][b] * fx * (1 - fy) + rows[a + 1][b + 1] * fx * fy)


def main():
    root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
    load = PIN_PF + WIRE_PF_PER_UM * WIRE_UM
    scale = (90.0 - 10.0) / (80.0 - 20.0)
    print(f"load {load * 1000:.2f} fF, input slew {INPUT_SLEW_NS} ns; slews in ns, kit / bank thresholds")
    for corner in CORNERS:
        text = open(os.path.join(root, f"sky130_fd_sc_hd__{corner}.lib")).read()
        if not re.search(r"slew_lower_threshold_pct_rise\s*:\s*20\.0", text):
            sys.exit(f"{corner}: the kit's slew thresholds are not 20 to 80%")
        best = None
        figures = []
        for cell in CELLS:
            start = text.index(f'cell ("sky130_fd_sc_hd__{cell}")')
            body = text[start:text.find('\n    cell (', start + 10)]
            slew = max(lookup(table(body, "rise_transition"), INPUT_SLEW_NS, load),
                       lookup(table(body, "fall_transition"), INPUT_SLEW_NS, load))
            figures.append(f"{cell} {slew:.4f} / {slew * scale:.4f}")
            best = slew * scale if best is None else min(best, slew * scale)
        limit = max(BANK_VIEW_LIMIT, math.ceil(best * 200 - 1e-9) / 200)
        print(f"{corner}: " + ", ".join(figures) + f"; limit {limit:.3f}")


if __name__ == "__main__":
    main()
