import argparse
import json
import re
import shutil
import sys
from pathlib import Path

DROPPED_FIGURE = "pad_power_mw"
SLOW_TIMING = Path("timing/func/slow_1p08V_125C/sta.tsv")
OUTPUT_BUS = re.compile(r"out_d\[\d+\]|out_valid|out_sof|out_eof")


# Each case links to the sign-off folder entry by entry, except along the path to the
# one file that it replaces, so that nothing is copied but that file.
def mirror(source, target, replaced):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for depth, part in enumerate(replaced.parts):
        for entry in source.iterdir():
            if entry.name != part:
                (target / entry.name).symlink_to(entry.resolve())
        source, target = source / part, target / part
        if depth < len(replaced.parts) - 1:
            target.mkdir()
    return source, target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    signoff = Path(arguments.signoff)
    out = Path(arguments.out)

    # REPORT WITHOUT A FIGURE
    source, target = mirror(signoff, out / "missing_figure", Path("report.json"))
    report = json.loads(source.read_text())
    if DROPPED_FIGURE not in report.get("figures", {}):
        sys.exit(f"case missing_figure: {source} has no figure {DROPPED_FIGURE} to drop")
    del report["figures"][DROPPED_FIGURE]
    target.write_text(json.dumps(report, indent=1))

    # SLOW CORNER WITHOUT THE OUTPUT BUS
    source, target = mirror(signoff, out / "no_output_bus", SLOW_TIMING)
    kept = []
    dropped = 0
    for line in source.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) > 5 and OUTPUT_BUS.fullmatch(fields[5]):
            dropped += 1
        else:
            kept.append(line)
    if dropped == 0:
        sys.exit(f"case no_output_bus: {source} has no output bus line to drop")
    target.write_text("\n".join(kept) + "\n")
    print(f"cases written to {out}: report.json without {DROPPED_FIGURE}, {SLOW_TIMING} without {dropped} lines")


main()
