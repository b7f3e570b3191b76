#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
STORES = {'L1F': 'u_l1f', 'L1D': 'u_l1d', 'L1I': 'u_l1i', 'L23': 'u_l23', 'WT': 'u_wt.u_store'}
QUEUES = ['u_inv_l1.u_ll1_queue', 'u_inv_l23.u_ll2_queue', 'u_inv_l23.u_approx3_queue', 'u_inv_l23.u_detail3_queue']
TESTS = ['workload', 'exact', 'edges', 'gains', 'narrow', 'overlap', 'backpressure', 'framing', 'core_reset',
         'axil_reset', 'regs']


SHADOW = """module shadow_reader #(
  parameter int WORDS = 128,
  parameter int RATE = 0,
  parameter int PHASE = 0,
  parameter int MACROS = 2,
  parameter int LANES = 4,
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        adv,
  input  logic        clear,
  input  logic        pop,
  input  logic [9:0]  start,
  input  logic [5:0]  slot_next,
  input  logic [15:0] issued,
  input  logic        write,
  input  logic        fetched,
  output int          late,
  output int          overrun,
  output int          differ
);
  localparam int PTR_BITS = $clog2(WORDS) + 2;
  localparam int LANE_BITS = $clog2(LANES);

  logic [PTR_BITS-1:0]  fetch;
  logic [LANE_BITS-1:0] lane;
  int                   head;
  int                   tail;
  logic [1:0]           state [DEPTH];
  int                   count;
  logic                 word_done;
  logic [PTR_BITS-1:0]  backlog;
  logic                 go;

  initial begin
    late = 0;
    overrun = 0;
    differ = 0;
  end

  always_comb begin
    count = 0;
    for (int i = 0; i < DEPTH; i++) count += int'(state[i] != 2'd0);
    word_done = pop && lane == LANE_BITS'(LANES - 1);
    backlog = issued[PTR_BITS-1:0] - fetch;
    go = (count != DEPTH || word_done) && !backlog[PTR_BITS-1] && backlog != '0
         && (int'(slot_next) & ((LANES << RATE) - 1)) == (PHASE & ((LANES << RATE) - 1))
         && (MACROS == 1 || (((int'(slot_next) >> (LANE_BITS + RATE)) ^ (PHASE >> (LANE_BITS + RATE))) & 1) == int'(fetch[0]));
  end

  always @(posedge clk) begin
    if (clear) begin
      fetch <= PTR_BITS'(start >> LANE_BITS);
      lane <= start[LANE_BITS-1:0];
      head <= 0;
      tail <= 0;
      for (int i = 0; i < DEPTH; i++) state[i] <= 2'd0;
    end else if (adv) begin
      if (pop && state[head] != 2'd3) late <= late + 1;
      if (write && int'($signed(PTR_BITS'(issued[PTR_BITS-1:0] - fetch))) >= WORDS) overrun <= overrun + 1;
      if (go != fetched) differ <= differ + 1;
      fetch <= fetch + PTR_BITS'(go);
      lane <= lane + LANE_BITS'(pop);
      tail <= go ? (tail == DEPTH - 1 ? 0 : tail + 1) : tail;
      head <= word_done ? (head == DEPTH - 1 ? 0 : head + 1) : head;
      for (int i = 0; i < DEPTH; i++) begin
        if (go && tail == i) state[i] <= 2'd1;
        else if (state[i] == 2'd1) state[i] <= 2'd2;
        else if (state[i] == 2'd2) state[i] <= 2'd3;
        else if (state[i] == 2'd3 && word_done && head == i) state[i] <= 2'd0;
      end
    end
  end
endmodule
"""


def vector(text, name):
    values = re.search(rf'{name} = \{{([^}}]*)\}};', text).group(1)
    return [int(value.split("'d")[1]) for value in reversed(values.split(','))]


def ports():
    """(store instance, 'writer' or 'reader', index, name, parameters) of every store port, from the store package."""
    text = (ROOT / 'rtl' / 'eaw_store_pkg.sv').read_text()
    found = []
    for prefix, instance in STORES.items():
        words = vector(text, f'{prefix}_CH_WORDS')
        rows = vector(text, f'{prefix}_CH_ROW')
        channel = vector(text, f'{prefix}_RD_CHANNEL')
        rate = vector(text, f'{prefix}_RD_RATE')
        phase = vector(text, f'{prefix}_RD_PHASE')
        macros, lanes = (1, 8) if prefix == 'WT' else (2, 4)
        for name, index in re.findall(rf'localparam int {prefix}_(\w+) = (\d+);', text):
            if name in ('CHANNELS', 'READERS'):
                continue
            index = int(index)
            if name.startswith('RD_'):
                # the last reader of a row buffer in l1i keeps two words (ROW_DEPTH in eaw.sv)
                last = max(r for r in range(len(channel)) if channel[r] == channel[index])
                depth = 2 if prefix == 'L1I' and rows[channel[index]] and index == last else 3
                found.append((instance, 'reader', index, name[3:], dict(
                    WORDS=words[channel[index]], RATE=rate[index], PHASE=phase[index], MACROS=macros, LANES=lanes,
                    channel=channel[index], depth=depth)))
            else:
                found.append((instance, 'writer', index, name, {}))
    return found


def probe(found):
    """A testbench module that follows every store port tick by tick."""
    lines = ['module occupancy_probe;']
    for number, (instance, kind, index, name, parameters) in enumerate(found):
        store = f'eaw_tb.dut.{instance}'
        lines.append(f'  int worst_{number} = 0;')
        lines.append(f'  int deep_{number} = 0;')
        if kind == 'writer':
            writer = f'{store}.g_writer[{index}]'
            lines.append(f'  always @(posedge eaw_tb.dut.core_clk) if ({store}.adv && !{store}.rst) begin')
            lines.append(f'    if (int\'({writer}.pending) > worst_{number}) worst_{number} <= int\'({writer}.pending);')
            lines.append(f'    if ({writer}.complete && {writer}.pending != 0 && !{store}.wr_go[{index}]) '
                         f'deep_{number} <= deep_{number} + 1;')
            lines.append('  end')
            lines.append(f'  final $display("OCCUPANCY {instance} writer {name} %0d %0d", worst_{number}, deep_{number});')
            continue
        reader = f'{store}.g_reader[{index}]'
        lines.append(f'  always @(posedge eaw_tb.dut.core_clk) if ({store}.adv && !{store}.rst) begin')
        lines.append(f'    if (int\'({reader}.count) > worst_{number}) worst_{number} <= int\'({reader}.count);')
        lines.append('  end')
        settings = ', '.join(f'.{key}({value})' for key, value in parameters.items() if key.isupper())
        for depth, label in ((parameters['depth'], 'same'), (2, 'two')):
            lines.append(f'  int {label}_late_{number}, {label}_overrun_{number}, {label}_differ_{number};')
            lines.append(f'  shadow_reader #({settings}, .DEPTH({depth})) {label}_{number} (')
            lines.append(f'    .clk(eaw_tb.dut.core_clk), .adv({store}.adv), .clear({store}.rst || {store}.clear_q),')
            lines.append(f'    .pop({store}.rd_pop[{index}]), .start({store}.rd_start[{index}]), .slot_next({store}.slot_next),')
            lines.append(f'    .issued({store}.wr_issued[{parameters["channel"]}]), .write({store}.wr_go[{parameters["channel"]}]),')
            lines.append(f'    .fetched({store}.rd_go[{index}]), .late({label}_late_{number}), '
                         f'.overrun({label}_overrun_{number}), .differ({label}_differ_{number}));')
        lines.append(f'  final $display("OCCUPANCY {instance} reader {name} %0d %0d %0d %0d %0d", worst_{number}, '
                     f'same_differ_{number} + same_late_{number}, two_late_{number}, two_overrun_{number}, '
                     f'two_differ_{number});')
    for number, queue in enumerate(QUEUES):
        path = f'eaw_tb.dut.{queue}'
        lines.append(f'  int queue_{number} = 0;')
        lines.append(f'  always @(posedge eaw_tb.dut.core_clk) if (int\'({path}.count) > queue_{number}) '
                     f'queue_{number} <= int\'({path}.count);')
        lines.append(f'  final $display("OCCUPANCY {queue} queue %0d of %0d", queue_{number}, {path}.DEPTH);')
    lines.append('endmodule')
    lines.append('bind eaw_tb occupancy_probe occupancy_probe();')
    return SHADOW + '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='words that each store port and queue holds in the testbench runs')
    parser.add_argument('--work', default=str(ROOT / 'build' / 'occupancy'))
    parser.add_argument('--tests', nargs='+', default=TESTS)
    parser.add_argument('--jobs', default='4')
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    found = ports()
    (work / 'occupancy_probe.sv').write_text(probe(found))

    # the bench as the sign-off command builds it, with the gate model of its clock gates
    rtl = [ROOT / 'rtl' / 'eaw_pkg.sv', ROOT / 'rtl' / 'eaw_store_pkg.sv'] + sorted(
        path for path in (ROOT / 'rtl').glob('*.sv') if path.name not in ('eaw_pkg.sv', 'eaw_store_pkg.sv'))
    models = work / 'models.sv'
    models.write_text('`timescale 1ns/1ps\n'
                      f'`include "{ROOT}/tb/models/fakeram_256x64.sv"\n'
                      'module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);\n'
                      '  logic enable;\n'
                      '  always_latch if (!CLK) enable = ENA || SE;\n'
                      '  assign GCLK = CLK && enable;\n'
                      'endmodule\n')
    subprocess.run(['verilator', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                    '-Wno-UNOPTFLAT', '-Wno-MODDUP', '-Wno-TIMESCALEMOD', '-Wno-ZERODLY', '-DFUNCTIONAL',
                    '-DUNIT_DELAY=', '--Mdir', str(work / 'obj'), '--cc', '--main', '--exe', '--build',
                    '-j', args.jobs, '--prefix', 'Vbench', '--top-module', 'eaw_tb', '-o', 'bench',
                    '--x-initial', 'unique', '--x-assign', 'unique', f'-I{ROOT}/tb', f'-I{ROOT}/rtl',
                    str(models)] + [str(path) for path in rtl] + [str(ROOT / 'tb' / 'eaw_tb.sv'),
                                                                  str(work / 'occupancy_probe.sv')],
                   check=True, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)

    writers = {}
    readers = {}
    queues = {}
    for test in args.tests:
        run = subprocess.run([str(work / 'obj' / 'bench'), '+verilator+seed+1', f'+test={test}', '+period_ns=0.943'],
                             cwd=ROOT, capture_output=True, text=True)
        if 'BENCH PASS' not in run.stdout:
            sys.exit(f'occupancy: run {test} did not pass')
        for line in re.findall(r'^OCCUPANCY (.*)$', run.stdout, re.M):
            if ' queue ' in line:
                queue, _, held, _, depth = line.split()
                queues[queue] = (max(queues.get(queue, (0,))[0], int(held)), int(depth))
                continue
            instance, kind, name, *figures = line.split()
            table = writers if kind == 'writer' else readers
            last = table.get((instance, name), [0] * len(figures))
            table[(instance, name)] = [max(last[0], int(figures[0]))] + [a + int(b) for a, b in zip(last[1:], figures[1:])]
        print(f'occupancy: {test} passed', file=sys.stderr)

    print('writer          words pending at most, completions that found a word still pending')
    for (instance, name), figures in writers.items():
        print(f'{instance:14s} {name:10s}' + ''.join(f'{value:10d}' for value in figures))
    print('reader          words held at most, model errors, and with two words: late pops, overwritten words, '
          'fetches moved')
    for (instance, name), figures in readers.items():
        print(f'{instance:14s} {name:10s}' + ''.join(f'{value:10d}' for value in figures))
    print('queue           entries held at most, depth')
    for queue, (held, depth) in queues.items():
        print(f'{queue:25s}' + f'{held:10d}{depth:10d}')


if __name__ == '__main__':
    main()
