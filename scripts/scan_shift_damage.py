import re
import sys

INSTANCE = re.compile(r'^ *(sky130_fd_sc_hd__\w+) +(\S+) *\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def pins_of(body):
    return {name: net.strip() for name, net in PIN.findall(body)}


def net_text(net):
    return net + ' ' if net.startswith('\\') else net


def main(source, target):
    text = open(source).read()
    flops = []
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = pins_of(match.group(3))
        if 'SCD' in pins and 'Q' in pins:
            flops.append((match, pins))
            driver[pins['Q']] = pins

    # FLOPS FED BY ANOTHER FLOP
    linked = [(match, pins) for match, pins in flops if pins['SCD'] in driver]
    if not linked:
        sys.exit(f'{source}: no scan flop feeds another')
    match, pins = linked[len(linked) // 2]
    before = driver[pins['SCD']]

    # The flop takes its predecessor's scan input, so the chain loses one stage.
    body = match.group(3).replace(f".SCD({net_text(pins['SCD'])})", f".SCD({net_text(before['SCD'])})")
    start, end = match.span(3)
    open(target, 'w').write(text[:start] + body + text[end:])
    print(f"{match.group(2)} takes {before['SCD']} on SCD, skipping the flop that drives {pins['SCD']}")


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2])
