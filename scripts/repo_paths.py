# Paths as the repository names them

import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def shown(path):
    """The path relative to the repository if it lies inside it, so that a
    record written in one clone reads the same in another"""
    try:
        return str(pathlib.Path(path).resolve().relative_to(ROOT))
    except ValueError:
        return str(path)
