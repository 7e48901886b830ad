import sys

SCOPE = "refusal_crossing."
DUT = SCOPE + "u_ingress.dut."
COLUMNS = [
    ("core", SCOPE + "core_clk"),
    ("rx", SCOPE + "rx_clk"),
    ("core_rst_n", SCOPE + "core_rst_n"),
    ("gate_rx_rst_n", SCOPE + "gate_rx_rst_n"),
    ("rx_rst_n", SCOPE + "rx_rst_n"),
    ("taken", SCOPE + "refuse_taken"),
    ("toggle", DUT + "refuse_toggle"),
    ("request_n", DUT + "core_request_n"),
    ("toggle_rx", DUT + "refuse_toggle_rx"),
    ("request_rx_n", DUT + "core_request_rx_n"),
    ("rx_held", DUT + "rx_held"),
    ("ack", DUT + "refuse_ack"),
    ("rx_refuse_valid", SCOPE + "rx_refuse_valid"),
    ("expected", SCOPE + "expected_now"),
    ("excused", SCOPE + "excused_now"),
]


# Values at each whole step. The trace writer adds a half step for the clocks' falling edges.
def read_vcd(path):
    codes = {}
    scope = []
    values = {}
    steps = []
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                codes.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif words[0].startswith("#"):
                if time is not None and time % 10 == 0:
                    steps.append(dict(values))
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif words[0][0] == "b":
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
    if time is not None and time % 10 == 0:
        steps.append(dict(values))
    return steps


def main():
    steps = read_vcd(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else len(steps)
    print("step " + " ".join(short for short, _ in COLUMNS))
    for index in range(max(0, len(steps) - count), len(steps)):
        cells = [steps[index].get(full, "-").rjust(len(short)) for short, full in COLUMNS]
        print(f"{index:4} " + " ".join(cells))


if __name__ == "__main__":
    main()
