import json
import re
import sys

if len(sys.argv) != 4:
    print("usage: check_ir_share.py REPORT_JSON LIMIT_PCT PENDING")
    sys.exit(2)
report_file, limit_text, pending_file = sys.argv[1:]


def fail(text):
    print(f"FAIL  {text}")
    print("ir share check: failed")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


try:
    limit = float(limit_text)
except ValueError:
    fail(f"limit {limit_text!r} is not a number")

# REPORT
# The run's figure is the worst supply. Each supply's own drop stands in the text of its drop/NET
# item, and every one is judged, so that a report whose figure and items disagree also fails.
try:
    report = json.loads(read(report_file))
    ir_check = report["checks"]["ir"]
    figure = float(report["figures"]["ir_drop_pct"])
    items = ir_check["items"]
except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
    fail(f"{report_file} holds no ir figure or items ({type(error).__name__}: {error})")

if ir_check.get("status") not in ("pass", "fail"):
    fail(f"the ir check did not run to an end (status {ir_check.get('status')!r})")

drops = {}
item_pattern = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*%")
for item in items:
    name = item.get("name", "") if isinstance(item, dict) else ""
    if not name.startswith("drop/"):
        continue
    match = item_pattern.match(item.get("text", ""))
    if match is None:
        fail(f"item {name} does not parse: {item.get('text')!r}")
    drops[name[len("drop/"):]] = (float(match.group(1)), item["text"])
if not drops:
    fail(f"{report_file} lists no supply under the ir check")
if abs(max(value for value, _ in drops.values()) - figure) > 0.01:
    fail(f"figure ir_drop_pct {figure:.4f} is not the worst supply's drop")

# SHARE
# A drop over the share passes only where the pending list names ir_share (every supply) or
# ir_share_NET; an unread list fails.
listed = {line.split()[0] for line in read(pending_file).splitlines() if line.strip()}
misses = 0
opens = 0
for net, (value, text) in sorted(drops.items()):
    key = next((key for key in (f"ir_share_{net}", "ir_share") if key in listed), f"ir_share_{net}")
    if value <= limit:
        print(f"ok:   {net} {value:.2f}% within the block's share of {limit:g}%")
        if key in listed:
            print(f"note: {key} is listed but {net} is within its share; remove the row")
    elif key in listed:
        print(f"open: {net} {value:.2f}% over the block's share of {limit:g}% (listed as {key}): {text}")
        opens += 1
    else:
        print(f"FAIL  {net} {value:.2f}% over the block's share of {limit:g}%: {text}")
        misses += 1
print(f"ir share check: {len(drops) - opens - misses} within, {opens} open, {misses} failed")
sys.exit(1 if misses else 0)
