import json
import sys
from pathlib import Path

# the copy's design file names its sources from the repository's root and gives the bench the release 2.1 runs
# the bench allows twelve runs, so each range case runs after a release case in one run, outside the three power runs;
# range_resets takes the place of resets, whose reads of 0x017 and IRQ_EN[7] release 2.1 defines
out = Path(sys.argv[1])
path = out / "design.json"
design = json.loads(path.read_text())
prefix = out.as_posix().rstrip("/") + "/"

design["files"] = [prefix + name if name.startswith("rtl/") else name for name in design["files"]]
design["bench"]["files"] = [prefix + name if name.startswith("tb/") else name for name in design["bench"]["files"]]

lines = Path(__file__).with_name("range_cases.txt").read_text().splitlines()
cases = [line.split()[0] for line in lines if line.strip() and not line.startswith("#")]
hosts = [argument for argument in design["bench"]["plusargs"]
         if argument not in ("+case=workload", "+case=half_rate", "+case=idle", "+case=resets")]
extra = [case for case in cases if case != "range_resets"]
if len(extra) > len(hosts):
    sys.exit(f"range_design: {len(extra)} range cases for {len(hosts)} runs")
runs = []
for argument in design["bench"]["plusargs"]:
    if argument == "+case=resets":
        runs.append("+case=range_resets")
    elif argument in hosts and hosts.index(argument) < len(extra):
        runs.append(argument + "," + extra[hosts.index(argument)])
    else:
        runs.append(argument)
design["bench"]["plusargs"] = runs
# the release 2.1 runs took 33.4 s of processor time together at a load of 5 to 8
design["bench"]["seconds"] = 34

path.write_text(json.dumps(design, indent=2) + "\n")
