# ============================================================================
# signoff_config.py  Read a sign-off configuration with its included files
# ============================================================================

import tomllib


def load(path, seen=()):
    """The configuration at path, merged over the files it includes.

    An included file is read first and the including file's tables and keys
    are laid over it, so that the figures the own checks read (the power
    sources, say) are found wherever they stand."""
    if path in seen:
        raise ValueError(f"{path} includes itself")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    merged = {}
    for name in [included] if isinstance(included, str) else included:
        merge(merged, load(name, seen + (path,)))
    merge(merged, config)
    return merged


def merge(into, config):
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value
