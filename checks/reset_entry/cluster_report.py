import json
import re
import sys

ITEM = "reset/rst_n"


def judge(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return f"fail cannot read the cluster's sign-off report {path}: {error}"
    try:
        if report["name"] != "beam_cluster":
            return f"fail {path} is the report of {report['name']}, not beam_cluster"
        crossings = report["checks"]["crossings"]
        items = [item for item in crossings["items"] if item["name"] == ITEM]
    except (KeyError, TypeError) as error:
        return f"fail {path} has no crossings check with items ({error})"
    if len(items) != 1:
        return f"fail {path} has {len(items)} crossings items named {ITEM}"
    item = items[0]
    found = re.match(r"(\d+) crossings?\b", str(item.get("text", "")))
    if item.get("status") != "pass":
        return f"fail the cluster's {ITEM} has status {item.get('status')}: {item.get('text')}"
    if not found or int(found.group(1)) == 0:
        return f"fail the cluster's {ITEM} judged no crossing: {item.get('text')}"
    return f"pass {ITEM} {item['status']}, {item['text']}"


print(judge(sys.argv[1]))
