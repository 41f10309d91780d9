#!/usr/bin/env python3
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    header, names, ports, nets = [], {}, [], []
    section = 'header'
    net = None
    with open(source) as spef:
        for line in spef:
            if section == 'header':
                if line.startswith('*NAME_MAP'):
                    section = 'names'
                else:
                    header.append(line)
            elif section == 'names':
                if line.startswith('*PORTS'):
                    section = 'ports'
                    ports.append(line)
                elif line.strip():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
            elif section == 'ports' and not line.startswith('*D_NET'):
                ports.append(line)
            else:
                section = 'nets'
                if line.startswith('*D_NET'):
                    net = [line]
                elif net is not None:
                    net.append(line)
                    if line.startswith('*END'):
                        if any(entry.startswith('*P ') and entry.split()[2] == 'O' for entry in net):
                            nets.append(net)
                        net = None

    # NAME MAP
    # Only the names that the kept nets use, coupling partners included.
    used = set()
    for net in nets:
        for line in net:
            used.update(re.findall(r'\*\d+', line))
    missing = sorted(key for key in used if key not in names)
    if not nets or missing:
        sys.exit(f'output_nets: {len(nets)} output nets in {source}, names missing: {missing[:5]}')

    with open(target, 'w') as spef:
        spef.writelines(header)
        spef.write('*NAME_MAP\n')
        for key in sorted(used, key=lambda key: int(key[1:])):
            spef.write(f'{key} {names[key]}\n')
        spef.write('\n')
        spef.writelines(ports)
        for net in nets:
            spef.writelines(net)
    print(f'output_nets: {len(nets)} nets in {target}')


if __name__ == '__main__':
    main()
