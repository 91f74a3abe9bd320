#!/usr/bin/env python3
# usage: memory_sampler.py CGROUP > samples.log, beside a run started in the memory cgroup (v1) CGROUP
import sys
import time

cgroup = sys.argv[1]


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return ''


# each process is counted under the first part of make signoff among its ancestors
PARTS = (('make handoff', 'handoff'), ('make check-', 'own'), ('check-own', 'own'), ('signoff run', 'signoff'))

while True:
    processes = {}
    for pid in read(cgroup + '/cgroup.procs').split():
        resident = 0
        parent = '0'
        for line in read('/proc/%s/status' % pid).splitlines():
            if line.startswith('VmRSS:'):
                resident = int(line.split()[1])
            elif line.startswith('PPid:'):
                parent = line.split()[1]
        processes[pid] = (resident, parent, read('/proc/%s/cmdline' % pid).replace('\0', ' '))

    parts = {}
    for pid, (resident, _, _) in processes.items():
        part = 'other'
        ancestor = pid
        while ancestor in processes and part == 'other':
            command = processes[ancestor][2]
            part = next((name for text, name in PARTS if text in command), 'other')
            ancestor = processes[ancestor][1]
        parts[part] = parts.get(part, 0) + resident

    main = max((resident for resident, _, command in processes.values() if 'signoff run' in command), default=0)
    compilers = sum(resident for resident, _, command in processes.values() if 'cc1plus' in command)
    stat = dict(line.split() for line in read(cgroup + '/memory.stat').splitlines())
    usage = int(read(cgroup + '/memory.usage_in_bytes') or 0)
    print(time.strftime('%H:%M:%S'),
          'usage %.2f rss %.2f cache %.2f' % (usage / 2**30, int(stat.get('total_rss', 0)) / 2**30,
                                              int(stat.get('total_cache', 0)) / 2**30),
          ' '.join('%s %.2f' % (name, value / 2**20) for name, value in sorted(parts.items())),
          'signoff_main %.2f cc1plus %.2f' % (main / 2**20, compilers / 2**20), flush=True)
    time.sleep(5)
