"""List every item of every check of a sign-off report in a CSV file.

usage: python3 scripts/signoff_csv.py build/signoff_full/report.json runs/RUN-items.csv

runs/signoff.csv itself belongs to the sign-off command, which writes it on a run with --record.
"""
import csv
import json
import sys

if len(sys.argv) != 3:
    raise SystemExit(__doc__)
report = json.load(open(sys.argv[1]))
if "checks" not in report or "verdict" not in report:
    raise SystemExit("signoff_csv: no checks or verdict in the report")

with open(sys.argv[2], "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["check", "check_status", "item", "item_status", "text"])
    for check, body in report["checks"].items():
        items = body.get("items") or [{"name": "", "status": body["status"], "text": ""}]
        for item in items:
            text = " ".join(str(item.get("text", "")).split())
            writer.writerow([check, body["status"], item.get("name", ""), item.get("status", ""), text[:300]])
    writer.writerow(["verdict", report["verdict"], "", "", ""])
print(f"signoff_csv: {len(report['checks'])} checks, verdict {report['verdict']}")
