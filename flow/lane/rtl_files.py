import re
import sys
from pathlib import Path

# Each module has a file of its name, so the lane's sources are the files of
# the modules that the top instantiates, followed down the hierarchy.
rtl = Path(sys.argv[1])
top = sys.argv[2]

files = {path.stem: path for path in rtl.glob("*.sv")}
instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)?\()", re.M)
keywords = {"module", "if", "for", "case", "assign", "always", "always_ff",
            "always_comb", "always_latch", "function", "task", "return", "begin",
            "end", "else", "logic", "wire", "reg", "input", "output", "inout",
            "localparam", "parameter", "typedef", "initial", "assert", "property"}

found = []
pending = [top]
while pending:
    name = pending.pop()
    if name in found or name not in files:
        continue
    found.append(name)
    text = re.sub(r"/\*.*?\*/", "", files[name].read_text(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    for used in instance.findall(text):
        if used not in keywords and used in files:
            pending.append(used)

packages = sorted(stem for stem in files if stem.endswith("_pkg"))
if top not in found:
    sys.exit(f"rtl_files.py: no file for module {top} in {rtl}")
print(" ".join(str(files[name]) for name in packages + sorted(set(found) - set(packages))))
