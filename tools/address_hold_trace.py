import json
import re
import sys

INPUTS = ["clk", "reset", "accept_enable", "in_valid", "table_claim", "head_grant"]
JUDGED = ["address_before", "table_address", "read_before", "accepted_before", "armed", "violation"]


def read_vcd(path):
    codes = {}
    scopes = []
    frames = []
    values = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                codes.setdefault(words[3], []).append((scopes[0], words[4]))
            elif words[0].startswith("#"):
                if time is not None:
                    frames.append((time, dict(values)))
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif not words[0].startswith("$"):
                raise SystemExit(f"{path}: line not read: {line.strip()}")
    if time is not None:
        frames.append((time, dict(values)))
    if not frames:
        raise SystemExit(f"{path}: no frames")
    return frames


def bits(values, scope, name, high=None, low=None):
    found = {}
    for (where, signal), value in values.items():
        match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", signal)
        if where == scope and match:
            found[int(match.group(1) or 0)] = value
    if not found:
        raise SystemExit(f"the trace has no signal {scope}.{name}")
    if high is not None:
        found = {index: value for index, value in found.items() if low <= index <= high}
    word = "".join(found[index] for index in sorted(found, reverse=True))
    if len(word) > 1 and set(word) <= {"0", "1"}:
        return f"{int(word, 2):02x}"
    return word


report = json.load(open(sys.argv[1]))
print("  first difference:", report.get("why") or "none given in the report")
frames = read_vcd(sys.argv[2])

# INPUTS OF THE COUNTEREXAMPLE
# The group bits of in_data are the address that an entry loads.
labels = INPUTS + ["group"]
print("  time " + " ".join(f"{label:>13}" for label in labels))
for time, values in frames:
    row = [bits(values, "golden", name) for name in INPUTS] + [bits(values, "golden", "in_data", 47, 40)]
    print(f"  {time:4d} " + " ".join(f"{value:>13}" for value in row))

# FIRST JUDGED DIFFERENCE
# Time 0 is the reset tick, which the checker does not compare.
for time, values in frames[1:]:
    if bits(values, "golden", "violation") != bits(values, "candidate", "violation"):
        judged = ", ".join(f"{name} {bits(values, 'golden', name)}" for name in JUDGED)
        print(f"  at time {time}: {judged}")
        break
else:
    raise SystemExit("the trace shows no difference at violation")
