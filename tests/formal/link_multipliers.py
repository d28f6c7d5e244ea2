# Replaces each pair of matching multipliers of the two filter copies by one
# unknown function, free in the first copy and equal in the second wherever
# both inputs agree. The proof then holds for any function in their place,
# multiplication included, and the solver never meets a multiplier.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"((?:  attribute [^\n]*\n)*)  cell \$mul (\S+)\n(.*?)\n  end\n", re.S)


def parse(match):
    body = match.group(3)
    params = dict(re.findall(r"parameter \\(\S+) (\S+)", body))
    conn = dict(re.findall(r"connect \\(\S+) (.+)", body))
    return params, conn


def key(params, conn):
    a = conn["A"].replace("u_second.", "u_first.").replace("tap_second", "tap_first")
    b = conn["B"].replace("u_second.", "u_first.").replace("tap_second", "tap_first")
    return tuple(sorted(params.items())), a, b


first = {}
second = {}
for match in pattern.finditer(text):
    params, conn = parse(match)
    side = second if "second" in conn["A"] + conn["B"] else first
    side[key(params, conn)] = (match, params, conn)
if set(first) != set(second) or not first:
    sys.exit("multipliers of the two copies do not pair up")

extra = []
drop = set()
for n, k in enumerate(sorted(first)):
    m1, p, c1 = first[k]
    m2, _, c2 = second[k]
    drop.add(m1.group(2))
    drop.add(m2.group(2))
    w, wa, wb = p["Y_WIDTH"], p["A_WIDTH"], p["B_WIDTH"]
    extra.append(f"""  wire width {w} \\link_free_{n}
  wire \\link_same_a_{n}
  wire \\link_same_b_{n}
  wire \\link_same_{n}
  cell $anyseq \\link_first_{n}
    parameter \\WIDTH {w}
    connect \\Y {c1['Y']}
  end
  cell $anyseq \\link_second_{n}
    parameter \\WIDTH {w}
    connect \\Y \\link_free_{n}
  end
  cell $eq \\link_eq_a_{n}
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH {wa}
    parameter \\B_WIDTH {wa}
    parameter \\Y_WIDTH 1
    connect \\A {c1['A']}
    connect \\B {c2['A']}
    connect \\Y \\link_same_a_{n}
  end
  cell $eq \\link_eq_b_{n}
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH {wb}
    parameter \\B_WIDTH {wb}
    parameter \\Y_WIDTH 1
    connect \\A {c1['B']}
    connect \\B {c2['B']}
    connect \\Y \\link_same_b_{n}
  end
  cell $and \\link_and_{n}
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH 1
    parameter \\B_WIDTH 1
    parameter \\Y_WIDTH 1
    connect \\A \\link_same_a_{n}
    connect \\B \\link_same_b_{n}
    connect \\Y \\link_same_{n}
  end
  cell $mux \\link_mux_{n}
    parameter \\WIDTH {w}
    connect \\A \\link_free_{n}
    connect \\B {c1['Y']}
    connect \\S \\link_same_{n}
    connect \\Y {c2['Y']}
  end
""")

text = pattern.sub(lambda m: "" if m.group(2) in drop else m.group(0), text)
end = text.rindex("end\n")
text = text[:end] + "".join(extra) + text[end:]
open(target, "w").write(text)
print(f"{len(first)} multiplier pairs linked")
