# Paths as the repository names them

import os
import pathlib

ROOT = pathlib.Path(os.path.abspath(__file__)).parent.parent


def shown(path):
    """The path relative to the repository if it lies inside it, so that a
    record written in one clone reads the same in another. Links such as
    build/ are not followed."""
    try:
        return str(pathlib.Path(os.path.abspath(path)).relative_to(ROOT))
    except ValueError:
        return str(path)
