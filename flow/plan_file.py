"""Plain "key value ..." files shared by the layout scripts and helpers."""


def read_plan(path):
    plan = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            plan.setdefault(words[0], []).append(words[1:])
    return plan


def write_plan(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(str(word) for word in row) + "\n")
