# the cell and port maps of this nextpnr build have no __iter__, so they are
# walked by hand
def as_dict(mapping):
    result = {}
    walk = iter(mapping)
    while True:
        try:
            entry = next(walk)
        except StopIteration:
            return result
        result[entry.first] = entry.second
