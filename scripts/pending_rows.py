import os
import re


# Rows of signoff/pending that one of the project's own checks takes: keys without a colon that start with the
# check's prefix. A miss under such a row stays open, and a row under which nothing fails is a failure itself.
class PendingRows:
    def __init__(self, path, prefix):
        self.prefix = prefix
        self.rows = {}
        self.used = set()
        if os.path.exists(path):
            with open(path) as handle:
                for line in handle:
                    if not line.strip() or line.lstrip().startswith("#"):
                        continue
                    key, _, reason = line.strip().partition(" ")
                    if key.startswith(prefix) and ":" not in key:
                        self.rows[key] = reason.strip() or "no reason given"

    def key(self, item):
        return self.prefix + re.sub(r"[^A-Za-z0-9]+", "_", item).strip("_")

    # The reason of the row that holds this miss open, or None
    def reason(self, key):
        if key in self.rows:
            self.used.add(key)
            return self.rows[key]
        return None

    def unused(self):
        return sorted(set(self.rows) - self.used)
