# Give an ECO report the func hold at FF of the base less 1 ps

import json
import sys

base, eco, output = sys.argv[1:4]
key = "hold_slack_func_FF_ns"
base_figures = json.load(open(base))["figures"]
report = json.load(open(eco))
report["figures"][key] = base_figures[key] - 0.001
json.dump(report, open(output, "w"))
print(f"{key} set to {report['figures'][key]} ns in {output}")
