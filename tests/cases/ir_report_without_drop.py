import json
import sys

# The ir check and its figures taken out of a sign-off report, as a run with
# --only power writes it.
report = json.load(open(sys.argv[1]))
report["checks"].pop("ir", None)
report["figures"].pop("ir_drop_pct", None)
report["figures"].pop("ir_drop_mv", None)
report.setdefault("not_run", []).append("ir")
json.dump(report, open(sys.argv[2], "w"), indent=1)
