#!/usr/bin/env python3
import argparse
import re
import sys


def drop_output(text, port):
    header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
    names = [name.strip() for name in header.group(1).split(',')]
    if port not in names:
        sys.exit(f'port {port} is not in the module header')
    names.remove(port)
    text = text[:header.start(1)] + ',\n    '.join(names) + text[header.end(1):]
    text, count = re.subn(r'\boutput(\s+\[[^\]]+\])?\s+' + re.escape(port) + r'\s*;',
                          lambda match: f'wire{match.group(1) or ""} {port};', text, count=1)
    if count != 1:
        sys.exit(f'no output declaration for {port}')
    return text


def swap_cell(text, old, new):
    match = re.search(r'^\s*' + re.escape(old) + r'\s+(\S+)\s*\(', text, re.M)
    if not match:
        sys.exit(f'no instance of {old}')
    start = match.start() + match.group(0).index(old)
    print(f'{match.group(1)}: {old} -> {new}')
    return text[:start] + new + text[start + len(old):]


parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('target')
parser.add_argument('--drop-output', action='append', default=[], metavar='PORT')
parser.add_argument('--swap-cell', nargs=2, metavar=('OLD', 'NEW'))
arguments = parser.parse_args()

text = open(arguments.source).read()
for port in arguments.drop_output:
    text = drop_output(text, port)
if arguments.swap_cell:
    text = swap_cell(text, *arguments.swap_cell)
open(arguments.target, 'w').write(text)
