import re


class Checks:
    """PASS and FAIL lines of one layout check script, and the count of failures."""

    def __init__(self):
        self.misses = 0

    def report(self, target, failures, figure):
        self.misses += len(failures)
        for failure in failures[:20]:
            print(f"FAIL {target}: {failure}")
        if len(failures) > 20:
            print(f"FAIL {target}: and {len(failures) - 20} more")
        if not failures:
            print(f"PASS {target}: {figure}")


def base_name(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)
