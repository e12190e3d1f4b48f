import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

text = Path(sys.argv[1]).read_text()
modules = {}
for name, body in re.findall(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
    cells = []
    for kind, inst in re.findall(r"^\s+(\\?\S+)\s+(\\?\S+)\s*\(\s*$", body, re.M):
        if kind not in KEYWORDS:
            cells.append((kind, inst))
    modules[name.lstrip("\\")] = cells

top = "mactan"
if top not in modules:
    raise SystemExit(f"{sys.argv[1]}: no module {top}")


def leaves(module, seen=()):
    count = Counter()
    for kind, _ in modules[module]:
        kind = kind.lstrip("\\")
        if kind in modules:
            if kind in seen:
                raise SystemExit(f"recursive module {kind}")
            count += leaves(kind, seen + (kind,))
        else:
            count[kind] += 1
    return count


def kinds(count, pattern):
    return sum(n for kind, n in count.items() if re.match(pattern, kind))


rows = []
glue = Counter()
for kind, inst in modules[top]:
    name = kind.lstrip("\\")
    if name in modules:
        rows.append((inst.lstrip("\\"), name, leaves(name)))
    else:
        glue[name] += 1
rows.append(("(top glue)", "", glue))

total = Counter()
print(f"{'instance':32} {'module':26} {'cells':>7} {'flops':>6} {'buffers':>7} {'macros':>6}")
for inst, module, count in sorted(rows, key=lambda row: -sum(row[2].values())):
    macros = count.get("mactan_lane", 0)
    cells = sum(count.values()) - macros
    flops = kinds(count, r"(S?DF|DH|DLL|ICG)")
    buffers = kinds(count, r"(BUF|HB|TIE)")
    total += count
    print(f"{inst:32} {module.split('$')[0]:26} {cells:>7} {flops:>6} {buffers:>7} {macros:>6}")
macros = total.get("mactan_lane", 0)
print(f"{'total':32} {'':26} {sum(total.values()) - macros:>7} {kinds(total, r'(S?DF|DH|DLL|ICG)'):>6} "
      f"{kinds(total, r'(BUF|HB|TIE)'):>7} {macros:>6}")
