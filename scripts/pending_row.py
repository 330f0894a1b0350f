# Clauses of a pending row

import re

# A clause opens with "release 3.1 (make lp-route-margin):" and runs to the next one
HEADING = re.compile(r"\b(?i:release)\s+(\d+(?:\.\d+)*)\s+\(make\s+([\w.-]+)\):")

WORDS = {"no": 0, "zero": 0, "one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7,
         "eight": 8, "nine": 9, "ten": 10, "eleven": 11, "twelve": 12}


def row_clause(text, key, release, check):
    """The heading and text of the clause of the key's row that names the
    release and the make target, or ValueError if there is not exactly one."""
    found = []
    for line in text.splitlines():
        words = line.split(maxsplit=1)
        if len(words) < 2 or words[0] != key:
            continue
        row = words[1]
        headings = list(HEADING.finditer(row))
        for index, heading in enumerate(headings):
            if heading.group(1) != release or heading.group(2) != check:
                continue
            end = headings[index + 1].start() if index + 1 < len(headings) else len(row)
            found.append((heading.group(0), row[heading.end():end].strip()))
    wanted = f"release {release} (make {check})"
    if not found:
        raise ValueError(f"the {key} row has no clause '{wanted}'")
    if len(found) > 1:
        raise ValueError(f"the {key} rows have {len(found)} clauses '{wanted}'")
    return found[0]


def figure(pattern, clause, what):
    """The one match of the pattern in the clause, or ValueError."""
    matches = list(pattern.finditer(clause))
    if len(matches) != 1:
        raise ValueError(f"the clause gives {len(matches)} figures of {what}, not one")
    return matches[0]


def count(word):
    """A count written in digits or as a small number word."""
    if word.isdigit():
        return int(word)
    if word.lower() in WORDS:
        return WORDS[word.lower()]
    raise ValueError(f"cannot read '{word}' as a count")
