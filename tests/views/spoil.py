#!/usr/bin/env python3
import argparse
import re
import sys


def swap_pins(text, first, second):
    """Two ports trade places in a pin-order file."""
    lines = text.split('\n')
    rows = {line.split(',')[0]: index for index, line in enumerate(lines) if ',' in line}
    if first not in rows or second not in rows:
        sys.exit(f'spoil: no port {first} or {second}')
    a, b = lines[rows[first]].split(','), lines[rows[second]].split(',')
    for column in (3, 4, 5):
        a[column], b[column] = b[column], a[column]
    lines[rows[first]], lines[rows[second]] = ','.join(a), ','.join(b)
    return '\n'.join(lines)


def lef_drop(text, pin, layer):
    """A pin and one layer's obstruction taken out of an abstract."""
    text, count = re.subn(rf'^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n', '', text, flags=re.S | re.M)
    obstruction = re.search(r'^  OBS\n(.*?)^  END\n', text, re.S | re.M)
    kept = re.sub(rf'^    LAYER {re.escape(layer)} ;\n(?:^\s+RECT .*\n)+', '', obstruction.group(1), flags=re.M)
    if count != 1 or kept == obstruction.group(1):
        sys.exit(f'spoil: no pin {pin} or no {layer} obstruction')
    return text[:obstruction.start(1)] + kept + text[obstruction.end(1):]


def liberty_drop(text, pin, unclocked):
    """A pin taken out of a timing model, and another's checks tied to a data input."""
    text, count = re.subn(rf'^    pin\("{re.escape(pin)}"\) \{{\n.*?^    \}}\n', '', text, flags=re.S | re.M)
    group = re.search(rf'^    pin\("{re.escape(unclocked)}"\) \{{\n.*?^    \}}\n', text, re.S | re.M)
    if count != 1 or not group:
        sys.exit(f'spoil: no pin {pin} or {unclocked}')
    changed = group.group(0).replace('related_pin : "clk";', 'related_pin : "rst_n";', 1)
    return text[:group.start()] + changed + text[group.end():]


def spef_rename(text):
    """The first net renamed in the name map, and the last net dropped."""
    net = re.search(r'^\*D_NET (\*\d+) ', text, re.M)
    if not net:
        sys.exit('spoil: no mapped net in the SPEF')
    key = net.group(1)
    text, count = re.subn(rf'^{re.escape(key)} (\S+)$', rf'{key} \1_lost', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'spoil: {key} is not in the name map')
    last = text.rindex('\n*D_NET ')
    return text[:last + 1] + text[text.index('*END\n', last) + 5:]


def main():
    parser = argparse.ArgumentParser(description='Spoiled copies of views for the negative tests of check_views.py.')
    parser.add_argument('kind', choices=['pins', 'lef', 'liberty', 'spef'])
    parser.add_argument('source')
    parser.add_argument('spoiled')
    parser.add_argument('names', nargs='*')
    args = parser.parse_args()
    text = open(args.source).read()
    if args.kind == 'pins':
        text = swap_pins(text, *args.names)
    elif args.kind == 'lef':
        text = lef_drop(text, *args.names)
    elif args.kind == 'liberty':
        text = liberty_drop(text, *args.names)
    else:
        text = spef_rename(text)
    open(args.spoiled, 'w').write(text)


if __name__ == '__main__':
    main()
