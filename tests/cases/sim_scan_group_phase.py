# Chain order file in which chain 32 takes its own group's phase at both ends, as the interface gave it before:
# its first stages' clocks read shift_clk0 although they are group 3's. The scan shift simulation must then fail on
# chain 32 alone, seeing it one stage short.
import sys

source, target = sys.argv[1], sys.argv[2]
out = []
chain = None
for line in open(source).read().splitlines():
    words = line.split()
    if words and words[0] == "chain":
        chain = int(words[1])
    elif chain == 32 and len(words) == 4 and words[0].isdigit():
        words[2] = "shift_clk0"
        line = " ".join(words)
    out.append(line)
open(target, "w").write("\n".join(out) + "\n")
