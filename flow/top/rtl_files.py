import re
import sys
from pathlib import Path

# The top's sources: the files of the modules below mactan, not entering the
# hardened lane, whose Liberty view stands in for it. Each module has a file
# of its name.
rtl, top, hardened = Path(sys.argv[1]), sys.argv[2], set(sys.argv[3:])

files = {path.stem: path for path in rtl.glob("*.sv")}
instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\w+\s*(?:\[[^\]]*\]\s*)?\(", re.M | re.S)

found, pending = [], [top]
while pending:
    name = pending.pop()
    if name in found or name in hardened or name not in files:
        continue
    found.append(name)
    text = re.sub(r"/\*.*?\*/", "", files[name].read_text(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    pending += [used for used in instance.findall(text) if used in files]

if top not in found:
    sys.exit(f"rtl_files.py: no file for module {top} in {rtl}")
packages = sorted(stem for stem in files if stem.endswith("_pkg"))
print(" ".join(str(files[name]) for name in packages + sorted(set(found) - set(packages))))
