use std::cmp::Reverse;
use std::collections::{BinaryHeap, HashMap};
use std::fs::File;
use std::io::{BufRead, BufReader, BufWriter, Write};
use std::time::Instant;

use quaigh::equiv::{difference, prove};
use quaigh::{Gate, Network, Signal};
use rand::rngs::SmallRng;
use rand::{Rng, SeedableRng};
use volute::Lut;

const DOMAINS: usize = 3;
const PORTS: usize = 3;

struct Fault {
    id: usize,
    gate: usize,
    pin: i32,
    value: bool,
}

struct Model {
    inputs: usize,
    tables: Vec<u64>,
    fanin: Vec<Vec<u32>>,
    fanout: Vec<Vec<u32>>,
    observed: Vec<u8>,
    observe_list: Vec<(usize, u32)>,
    faults: Vec<Fault>,
    unknown: Vec<bool>,
    suspects: Vec<(u32, String)>,
}

#[derive(Clone, Copy, PartialEq)]
enum Status {
    Open,
    Detected(usize),
    Unsatisfiable,
    Unobservable,
    Unknown,
}

// three-valued logic in two words: the patterns where a signal can be 0 and where it can be 1
#[derive(Clone, Copy, PartialEq)]
struct Word {
    zero: u64,
    one: u64,
}

const UNKNOWN: Word = Word { zero: !0, one: !0 };

impl Word {
    fn of(value: u64) -> Word {
        Word { zero: !value, one: value }
    }

    fn known(self) -> u64 {
        !(self.zero & self.one)
    }

    fn text(self, bit: usize) -> char {
        match ((self.zero >> bit) & 1, (self.one >> bit) & 1) {
            (0, 1) => '1',
            (1, 0) => '0',
            _ => 'X',
        }
    }
}

// patterns where both values are known and differ
fn differs(good: Word, faulty: Word) -> u64 {
    good.known() & faulty.known() & (good.one ^ faulty.one)
}

impl Model {
    fn first_gate(&self) -> usize {
        2 + self.inputs
    }

    fn signals(&self) -> usize {
        self.first_gate() + self.tables.len()
    }

    fn read(path: &str) -> Model {
        let reader = BufReader::new(File::open(path).expect("model file"));
        let mut unknown = Vec::new();
        let mut model = Model {
            inputs: 0,
            tables: Vec::new(),
            fanin: Vec::new(),
            fanout: Vec::new(),
            observed: Vec::new(),
            observe_list: Vec::new(),
            faults: Vec::new(),
            unknown: Vec::new(),
            suspects: Vec::new(),
        };
        for line in reader.lines() {
            let line = line.unwrap();
            let field: Vec<&str> = line.split_whitespace().collect();
            match field[0] {
                "inputs" => model.inputs = field[1].parse().unwrap(),
                "gates" => {}
                "g" => {
                    let count: usize = field[1].parse().unwrap();
                    model.tables.push(u64::from_str_radix(field[2], 16).unwrap());
                    let inputs: Vec<u32> = field[3..3 + count].iter().map(|s| s.parse().unwrap()).collect();
                    assert_eq!(inputs.len(), count);
                    model.fanin.push(inputs);
                }
                "o" => {
                    let domain = if field[1] == "a" { PORTS } else { field[1].parse().unwrap() };
                    model.observe_list.push((domain, field[2].parse().unwrap()));
                }
                "f" => model.faults.push(Fault {
                    id: field[1].parse().unwrap(),
                    gate: field[2].parse().unwrap(),
                    pin: field[3].parse().unwrap(),
                    value: field[4] == "1",
                }),
                "x" => unknown.push(field[1].parse::<usize>().unwrap()),
                "u" => model.suspects.push((field[1].parse().unwrap(), field[2].to_string())),
                _ => panic!("unparsed model line {line}"),
            }
        }
        let signals = model.signals();
        model.unknown = vec![false; signals];
        for signal in unknown {
            assert!(signal >= model.first_gate() && signal < signals, "unknown source {signal} is not a gate");
            assert!(model.fanin[signal - model.first_gate()].is_empty(), "unknown source {signal} has inputs");
            model.unknown[signal] = true;
        }
        model.fanout = vec![Vec::new(); signals];
        model.observed = vec![0; signals];
        let first = model.first_gate();
        for (gate, inputs) in model.fanin.iter().enumerate() {
            for &input in inputs {
                assert!((input as usize) < first + gate, "gate {gate} is not in topological order");
                model.fanout[input as usize].push((first + gate) as u32);
            }
        }
        for &(domain, signal) in &model.observe_list {
            model.observed[signal as usize] |= 1 << domain;
        }
        model
    }

    fn mask(domain: usize) -> u8 {
        (1 << domain) | (1 << PORTS)
    }
}

fn pack(patterns: &[Vec<bool>]) -> Vec<u64> {
    let mut words = vec![0u64; patterns.first().map_or(0, |pattern| pattern.len())];
    for (bit, pattern) in patterns.iter().enumerate() {
        for (input, &value) in pattern.iter().enumerate() {
            if value {
                words[input] |= 1 << bit;
            }
        }
    }
    words
}

fn evaluate(table: u64, values: &[Word]) -> Word {
    let count = values.len();
    let mut row = [Word { zero: 0, one: 0 }; 64];
    for minterm in 0..(1usize << count) {
        row[minterm] = Word::of(if (table >> minterm) & 1 == 1 { !0 } else { 0 });
    }
    let mut size = 1usize << count;
    for &value in values {
        size /= 2;
        for index in 0..size {
            let low = row[2 * index];
            let high = row[2 * index + 1];
            row[index] = Word {
                zero: (value.one & high.zero) | (value.zero & low.zero),
                one: (value.one & high.one) | (value.zero & low.one),
            };
        }
    }
    row[0]
}

// macro outputs are unknown, or 0 as the solver sees them
fn simulate(model: &Model, inputs: &[u64], unknown: bool) -> Vec<Word> {
    let mut values = vec![Word::of(0); model.signals()];
    values[1] = Word::of(!0);
    for (index, &value) in inputs.iter().enumerate() {
        values[2 + index] = Word::of(value);
    }
    let first = model.first_gate();
    let mut buffer = Vec::with_capacity(8);
    for gate in 0..model.tables.len() {
        if unknown && model.unknown[first + gate] {
            values[first + gate] = UNKNOWN;
            continue;
        }
        buffer.clear();
        buffer.extend(model.fanin[gate].iter().map(|&s| values[s as usize]));
        values[first + gate] = evaluate(model.tables[gate], &buffer);
    }
    values
}

struct Scratch {
    value: Vec<Word>,
    stamp: Vec<u32>,
    queued: Vec<u32>,
    epoch: u32,
    heap: BinaryHeap<Reverse<u32>>,
    buffer: Vec<Word>,
}

impl Scratch {
    fn new(signals: usize) -> Scratch {
        Scratch {
            value: vec![Word::of(0); signals],
            stamp: vec![0; signals],
            queued: vec![0; signals],
            epoch: 0,
            heap: BinaryHeap::new(),
            buffer: Vec::with_capacity(8),
        }
    }
}

// patterns of one batch that detect the fault, observed at the domain's points
// A pattern detects the fault only where good and faulty values are both known.
fn detects(model: &Model, good: &[Word], fault: &Fault, mask: u8, scratch: &mut Scratch) -> u64 {
    let first = model.first_gate();
    let site = first + fault.gate;
    let stuck = Word::of(if fault.value { !0u64 } else { 0 });
    let faulty = if fault.pin < 0 {
        stuck
    } else {
        scratch.buffer.clear();
        for (index, &s) in model.fanin[fault.gate].iter().enumerate() {
            scratch.buffer.push(if index as i32 == fault.pin { stuck } else { good[s as usize] });
        }
        evaluate(model.tables[fault.gate], &scratch.buffer)
    };
    if faulty == good[site] {
        return 0;
    }
    scratch.epoch += 1;
    let epoch = scratch.epoch;
    scratch.value[site] = faulty;
    scratch.stamp[site] = epoch;
    let mut detected = 0u64;
    if model.observed[site] & mask != 0 {
        detected |= differs(good[site], faulty);
    }
    for &next in &model.fanout[site] {
        if scratch.queued[next as usize] != epoch {
            scratch.queued[next as usize] = epoch;
            scratch.heap.push(Reverse(next));
        }
    }
    while let Some(Reverse(next)) = scratch.heap.pop() {
        let signal = next as usize;
        let gate = signal - first;
        scratch.buffer.clear();
        for &s in &model.fanin[gate] {
            let s = s as usize;
            scratch.buffer.push(if scratch.stamp[s] == epoch { scratch.value[s] } else { good[s] });
        }
        let value = evaluate(model.tables[gate], &scratch.buffer);
        if value == good[signal] {
            continue;
        }
        scratch.value[signal] = value;
        scratch.stamp[signal] = epoch;
        if model.observed[signal] & mask != 0 {
            detected |= differs(good[signal], value);
        }
        for &after in &model.fanout[signal] {
            if scratch.queued[after as usize] != epoch {
                scratch.queued[after as usize] = epoch;
                scratch.heap.push(Reverse(after));
            }
        }
    }
    detected
}

// fault simulation of one batch over the listed faults, split over the threads
fn fault_simulate(model: &Model, good: &[Word], list: &[usize], mask: u8, threads: usize) -> Vec<u64> {
    let chunk = (list.len() + threads - 1) / threads.max(1);
    let mut result = vec![0u64; list.len()];
    if list.is_empty() {
        return result;
    }
    std::thread::scope(|scope| {
        for (part, out) in list.chunks(chunk).zip(result.chunks_mut(chunk)) {
            scope.spawn(move || {
                let mut scratch = Scratch::new(model.signals());
                for (index, &fault) in part.iter().enumerate() {
                    out[index] = detects(model, good, &model.faults[fault], mask, &mut scratch);
                }
            });
        }
    });
    result
}

enum Generated {
    Cube(Vec<(u32, bool)>),
    Unsatisfiable,
    Unobservable,
}

// test generation for one fault by quaigh's miter and Kissat, on the fault's cone
fn generate(model: &Model, fault: &Fault, mask: u8) -> Generated {
    let first = model.first_gate();
    let site = first + fault.gate;
    let signals = model.signals();
    let mut forward = vec![false; signals];
    let mut stack = vec![site as u32];
    let mut outputs = Vec::new();
    forward[site] = true;
    while let Some(signal) = stack.pop() {
        let signal = signal as usize;
        if model.observed[signal] & mask != 0 {
            outputs.push(signal as u32);
        }
        for &next in &model.fanout[signal] {
            if !forward[next as usize] {
                forward[next as usize] = true;
                stack.push(next);
            }
        }
    }
    if outputs.is_empty() {
        return Generated::Unobservable;
    }
    outputs.sort();
    let mut cone = vec![false; signals];
    let mut stack: Vec<u32> = outputs.clone();
    stack.push(site as u32);
    while let Some(signal) = stack.pop() {
        let signal = signal as usize;
        if cone[signal] {
            continue;
        }
        cone[signal] = true;
        if signal >= first {
            for &s in &model.fanin[signal - first] {
                if !cone[s as usize] {
                    stack.push(s);
                }
            }
        }
    }
    let mut network = Network::new();
    let mut map: HashMap<u32, Signal> = HashMap::new();
    map.insert(0, Signal::zero());
    map.insert(1, Signal::one());
    let mut cone_inputs = Vec::new();
    for input in 2..first {
        if cone[input] {
            map.insert(input as u32, network.add_input());
            cone_inputs.push(input as u32);
        }
    }
    let mut node_of_site = 0;
    for signal in first..signals {
        if !cone[signal] {
            continue;
        }
        let gate = signal - first;
        let inputs: Vec<Signal> = model.fanin[gate].iter().map(|s| map[s]).collect();
        let node = network.nb_nodes();
        let added = network.add(make_gate(model.tables[gate], &inputs));
        if signal == site {
            node_of_site = node;
        }
        map.insert(signal as u32, added);
    }
    for output in &outputs {
        network.add_output(map[output]);
    }
    let mut faulty = network.clone();
    let replacement = if fault.pin < 0 {
        Gate::Buf(Signal::from(fault.value))
    } else {
        let mut inputs: Vec<Signal> = model.fanin[fault.gate].iter().map(|s| map[s]).collect();
        inputs[fault.pin as usize] = Signal::from(fault.value);
        make_gate(model.tables[fault.gate], &inputs)
    };
    faulty.replace(node_of_site, replacement);
    let mut miter = difference(&network, &faulty);
    miter.make_canonical();
    miter.cleanup();
    // inputs outside the miter's support stay free for merging
    let mut support = vec![false; miter.nb_inputs()];
    for node in 0..miter.nb_nodes() {
        for dependency in miter.gate(node).dependencies() {
            if dependency.is_input() {
                support[dependency.input() as usize] = true;
            }
        }
    }
    for output in 0..miter.nb_outputs() {
        if miter.output(output).is_input() {
            support[miter.output(output).input() as usize] = true;
        }
    }
    match prove(&miter) {
        Some(values) => Generated::Cube(
            cone_inputs
                .iter()
                .zip(values)
                .zip(support)
                .filter(|(_, used)| *used)
                .map(|((&i, v), _)| (i, v))
                .collect(),
        ),
        None => Generated::Unsatisfiable,
    }
}

// whether two values of the macro outputs can give two values at the signal, for one load
fn captures_unknown(model: &Model, signal: usize) -> bool {
    let first = model.first_gate();
    let mut cone = vec![false; model.signals()];
    let mut stack = vec![signal];
    while let Some(item) = stack.pop() {
        if cone[item] {
            continue;
        }
        cone[item] = true;
        if item >= first {
            stack.extend(model.fanin[item - first].iter().map(|&s| s as usize));
        }
    }
    let free: Vec<usize> = (2..first).filter(|&s| cone[s]).collect();
    let sources: Vec<usize> = (first..model.signals()).filter(|&s| cone[s] && model.unknown[s]).collect();
    if sources.is_empty() {
        return false;
    }
    let build = |copy: usize| {
        let mut network = Network::new();
        network.add_inputs(free.len() + 2 * sources.len());
        let mut map: HashMap<usize, Signal> = HashMap::new();
        map.insert(0, Signal::zero());
        map.insert(1, Signal::one());
        for (index, &s) in free.iter().enumerate() {
            map.insert(s, network.input(index));
        }
        for (index, &s) in sources.iter().enumerate() {
            map.insert(s, network.input(free.len() + copy * sources.len() + index));
        }
        for item in first..model.signals() {
            if !cone[item] || model.unknown[item] {
                continue;
            }
            let inputs: Vec<Signal> = model.fanin[item - first].iter().map(|s| map[&(*s as usize)]).collect();
            let added = network.add(make_gate(model.tables[item - first], &inputs));
            map.insert(item, added);
        }
        network.add_output(map[&signal]);
        network
    };
    let mut miter = difference(&build(0), &build(1));
    miter.make_canonical();
    miter.cleanup();
    prove(&miter).is_some()
}

fn make_gate(table: u64, inputs: &[Signal]) -> Gate {
    if inputs.is_empty() {
        return Gate::Buf(Signal::from(table & 1 == 1));
    }
    let bits = 1usize << inputs.len();
    let digits = (bits + 3) / 4;
    let masked = if bits == 64 { table } else { table & ((1u64 << bits) - 1) };
    let text = format!("{:0width$x}", masked, width = digits);
    Gate::lut(inputs, Lut::from_hex_string(inputs.len(), &text).expect("lut"))
}

// the engine's gates must compute what the fault simulator computes
fn check_luts(model: &Model) {
    let mut seen = std::collections::HashSet::new();
    for (gate, &table) in model.tables.iter().enumerate() {
        let count = model.fanin[gate].len();
        if count == 0 || !seen.insert((table, count)) {
            continue;
        }
        for minterm in 0..(1usize << count) {
            let words: Vec<Word> = (0..count).map(|i| Word::of(if (minterm >> i) & 1 == 1 { !0 } else { 0 })).collect();
            let result = evaluate(table, &words);
            assert!(result.known() & 1 == 1, "gate table {table:x} of {count} inputs is unknown at {minterm}");
            let expected = result.one & 1 == 1;
            let mut network = Network::new();
            network.add_inputs(count);
            let inputs: Vec<Signal> = (0..count).map(|i| network.input(i)).collect();
            let output = network.add(make_gate(table, &inputs));
            let mut terms: Vec<Signal> = (0..count).map(|i| inputs[i] ^ ((minterm >> i) & 1 == 0)).collect();
            terms.push(output ^ expected);
            let miss = network.add(Gate::andn(&terms));
            network.add_output(miss);
            assert!(prove(&network).is_none(), "gate table {table:x} of {count} inputs differs at {minterm}");
        }
    }
    println!("atpg: {} gate functions agree between the engine and the fault simulator", seen.len());
}

struct Pattern {
    domain: usize,
    values: Vec<bool>,
}

struct Engine<'a> {
    model: &'a Model,
    threads: usize,
    rng: SmallRng,
    status: Vec<Status>,
    patterns: Vec<Pattern>,
    started: Instant,
}

impl<'a> Engine<'a> {
    fn open_faults(&self) -> Vec<usize> {
        (0..self.model.faults.len()).filter(|&f| self.status[f] == Status::Open).collect()
    }

    // apply up to 64 patterns of one domain and drop the faults they detect
    fn apply(&mut self, batch: Vec<Vec<bool>>, domain: usize) -> usize {
        let model = self.model;
        let good = simulate(model, &pack(&batch), true);
        let list = self.open_faults();
        let detected = fault_simulate(model, &good, &list, Model::mask(domain), self.threads);
        let base = self.patterns.len();
        let mut count = 0;
        for (&fault, &bits) in list.iter().zip(&detected) {
            let bits = bits & if batch.len() == 64 { !0 } else { (1u64 << batch.len()) - 1 };
            if bits != 0 {
                self.status[fault] = Status::Detected(base + bits.trailing_zeros() as usize);
                count += 1;
            }
        }
        for values in batch {
            self.patterns.push(Pattern { domain, values });
        }
        count
    }

    fn random(&mut self, domain: usize) {
        let mut batches = 0;
        loop {
            let batch: Vec<Vec<bool>> =
                (0..64).map(|_| (0..self.model.inputs).map(|_| self.rng.gen()).collect()).collect();
            let count = self.apply(batch, domain);
            batches += 1;
            let open = self.open_faults().len();
            println!(
                "atpg: domain {domain} random batch {batches}, {count} detected, {open} open, {:.0} s",
                self.started.elapsed().as_secs_f64()
            );
            if count < 64 || batches >= 48 {
                break;
            }
        }
    }

    fn deterministic(&mut self, domain: usize, chunk: usize) {
        let mask = Model::mask(domain);
        let mut tried = vec![false; self.model.faults.len()];
        loop {
            let targets: Vec<usize> = self.open_faults().into_iter().filter(|&f| !tried[f]).take(chunk).collect();
            if targets.is_empty() {
                break;
            }
            for &f in &targets {
                tried[f] = true;
            }
            let model = self.model;
            let threads = self.threads;
            let mut results: Vec<Option<Generated>> = (0..targets.len()).map(|_| None).collect();
            let next = std::sync::atomic::AtomicUsize::new(0);
            let slots: Vec<std::sync::Mutex<Option<Generated>>> =
                (0..targets.len()).map(|_| std::sync::Mutex::new(None)).collect();
            std::thread::scope(|scope| {
                for _ in 0..threads {
                    scope.spawn(|| loop {
                        let index = next.fetch_add(1, std::sync::atomic::Ordering::Relaxed);
                        if index >= targets.len() {
                            break;
                        }
                        let fault = &model.faults[targets[index]];
                        let begun = Instant::now();
                        let result = generate(model, fault, mask);
                        let seconds = begun.elapsed().as_secs_f64();
                        if seconds > 5.0 {
                            println!("atpg: fault {} took {:.1} s", fault.id, seconds);
                        }
                        *slots[index].lock().unwrap() = Some(result);
                    });
                }
            });
            for (slot, out) in slots.into_iter().zip(results.iter_mut()) {
                *out = slot.into_inner().unwrap();
            }
            // greedy merge of compatible cubes
            let mut cubes: Vec<HashMap<u32, bool>> = Vec::new();
            let mut owners: Vec<Vec<usize>> = Vec::new();
            let mut unsatisfiable = 0;
            for (&f, result) in targets.iter().zip(results) {
                match result.unwrap() {
                    Generated::Unobservable => self.status[f] = Status::Unobservable,
                    Generated::Unsatisfiable => {
                        self.status[f] = Status::Unsatisfiable;
                        unsatisfiable += 1;
                    }
                    Generated::Cube(cube) => {
                        let mut placed = false;
                        for (slot, pattern) in cubes.iter_mut().enumerate() {
                            if cube.iter().all(|(i, v)| pattern.get(i).map_or(true, |w| w == v)) {
                                pattern.extend(cube.iter().cloned());
                                owners[slot].push(f);
                                placed = true;
                                break;
                            }
                        }
                        if !placed {
                            cubes.push(cube.into_iter().collect());
                            owners.push(vec![f]);
                        }
                    }
                }
            }
            let mut detected = 0;
            let mut unknown = 0;
            for (group, owner_group) in cubes.chunks(64).zip(owners.chunks(64)) {
                let batch: Vec<Vec<bool>> = group
                    .iter()
                    .map(|cube| {
                        (0..self.model.inputs)
                            .map(|i| cube.get(&((i + 2) as u32)).cloned().unwrap_or_else(|| self.rng.gen()))
                            .collect()
                    })
                    .collect();
                let words = pack(&batch);
                detected += self.apply(batch, domain);
                // The solver sets every macro output to 0. A test that needs that value misses
                // in the three-valued simulation, and the fault stays open for the next clock.
                let mut fixed = None;
                for (bit, owners) in owner_group.iter().enumerate() {
                    for &f in owners {
                        if let Status::Open = self.status[f] {
                            let fixed = fixed.get_or_insert_with(|| simulate(model, &words, false));
                            let mut scratch = Scratch::new(model.signals());
                            let bits = detects(model, fixed, &model.faults[f], mask, &mut scratch);
                            if (bits >> bit) & 1 == 0 {
                                panic!("fault {} is not detected by the pattern generated for it", model.faults[f].id);
                            }
                            self.status[f] = Status::Unknown;
                            unknown += 1;
                        }
                    }
                }
            }
            println!(
                "atpg: domain {domain} targeted {}, {} patterns, {detected} detected, {unsatisfiable} unsatisfiable, \
                 {unknown} blocked by an unknown, {} open, {:.0} s",
                targets.len(),
                cubes.len(),
                self.open_faults().len(),
                self.started.elapsed().as_secs_f64()
            );
        }
    }

    // reverse-order fault simulation keeps only the patterns that detect a fault first
    fn compact(&mut self) {
        let model = self.model;
        let mut covered = vec![false; model.faults.len()];
        let mut needed = vec![false; self.patterns.len()];
        let mut owner = vec![usize::MAX; model.faults.len()];
        let mut start = self.patterns.len();
        while start > 0 {
            let domain = self.patterns[start - 1].domain;
            let mut begin = start - 1;
            while begin > 0 && start - begin < 64 && self.patterns[begin - 1].domain == domain {
                begin -= 1;
            }
            let batch: Vec<Vec<bool>> = self.patterns[begin..start].iter().map(|pattern| pattern.values.clone()).collect();
            let good = simulate(model, &pack(&batch), true);
            let list: Vec<usize> = (0..model.faults.len())
                .filter(|&f| !covered[f] && matches!(self.status[f], Status::Detected(_)))
                .collect();
            let detected = fault_simulate(model, &good, &list, Model::mask(domain), self.threads);
            let width = start - begin;
            for (&f, &bits) in list.iter().zip(&detected) {
                let bits = bits & if width == 64 { !0 } else { (1u64 << width) - 1 };
                if bits != 0 {
                    let bit = 63 - bits.leading_zeros() as usize;
                    needed[begin + bit] = true;
                    covered[f] = true;
                    owner[f] = begin + bit;
                }
            }
            start = begin;
        }
        let mut renumber = vec![usize::MAX; self.patterns.len()];
        let mut kept = Vec::new();
        for (index, pattern) in std::mem::take(&mut self.patterns).into_iter().enumerate() {
            if needed[index] {
                renumber[index] = kept.len();
                kept.push(pattern);
            }
        }
        for f in 0..model.faults.len() {
            if let Status::Detected(_) = self.status[f] {
                assert!(covered[f], "fault {} lost in compaction", model.faults[f].id);
                self.status[f] = Status::Detected(renumber[owner[f]]);
            }
        }
        self.patterns = kept;
    }
}

fn main() {
    let arguments: Vec<String> = std::env::args().collect();
    if arguments.len() == 2 && arguments[1] == "--version" {
        println!("bonobo-atpg {} on quaigh 0.0.6", env!("CARGO_PKG_VERSION"));
        return;
    }
    if arguments.len() != 5 {
        eprintln!("usage: bonobo-atpg MODEL WORK SEED THREADS");
        std::process::exit(2);
    }
    let started = Instant::now();
    let model = Model::read(&arguments[1]);
    let work = &arguments[2];
    let seed: u64 = arguments[3].parse().unwrap();
    let threads: usize = arguments[4].parse().unwrap();
    println!(
        "atpg: {} inputs, {} gates, {} observation points, {} faults in the model",
        model.inputs,
        model.tables.len(),
        model.observe_list.len(),
        model.faults.len()
    );
    let mut engine = Engine {
        model: &model,
        threads,
        rng: SmallRng::seed_from_u64(seed),
        status: vec![Status::Open; model.faults.len()],
        patterns: Vec::new(),
        started,
    };
    check_luts(&model);
    let mut proven = vec![false; model.faults.len()];
    if let Ok(count) = std::env::var("ATPG_SELFTEST") {
        let count: usize = count.parse().unwrap();
        let sample: Vec<usize> = (0..model.faults.len()).step_by(model.faults.len() / count).collect();
        let verdicts: Vec<bool> = sample
            .iter()
            .map(|&f| matches!(generate(&model, &model.faults[f], Model::mask(0)), Generated::Cube(_)))
            .collect();
        engine.random(0);
        let mut wrong = 0;
        for (&f, &satisfiable) in sample.iter().zip(&verdicts) {
            if let Status::Detected(_) = engine.status[f] {
                if !satisfiable {
                    wrong += 1;
                    println!("selftest: fault {} detected by simulation, unsatisfiable for the engine", model.faults[f].id);
                }
            }
        }
        println!("selftest: {} sampled, {} wrong", sample.len(), wrong);
        return;
    }
    // points that the three-valued pass marks unknown, proven free of macro outputs or not
    let mut capturing = Vec::new();
    for (signal, name) in &model.suspects {
        if captures_unknown(&model, *signal as usize) {
            capturing.push(name.clone());
        } else {
            println!("atpg: {name} is unknown in the three-valued pass, and the solver proves that no macro output reaches it");
        }
    }
    if !capturing.is_empty() {
        for name in &capturing {
            println!("atpg: {name} can capture an unknown from a macro output");
        }
        println!("atpg: FAIL, {} of the observed points can capture an unknown: {}", capturing.len(), capturing.join(" "));
        std::process::exit(1);
    }
    let mut blocked = vec![false; model.faults.len()];
    for domain in 0..DOMAINS {
        engine.random(domain);
        engine.deterministic(domain, 1024);
        // faults that this domain cannot detect stay open for the next one
        for f in 0..model.faults.len() {
            match engine.status[f] {
                Status::Unsatisfiable => proven[f] = true,
                Status::Unknown => blocked[f] = true,
                _ => {}
            }
            if matches!(engine.status[f], Status::Unobservable | Status::Unsatisfiable | Status::Unknown)
                && domain + 1 < DOMAINS
            {
                engine.status[f] = Status::Open;
            }
        }
    }
    for f in 0..model.faults.len() {
        if matches!(engine.status[f], Status::Detected(_)) {
            continue;
        }
        if blocked[f] {
            engine.status[f] = Status::Unknown;
        } else if engine.status[f] == Status::Unobservable && proven[f] {
            engine.status[f] = Status::Unsatisfiable;
        }
    }
    let before = engine.patterns.len();
    engine.compact();
    println!(
        "atpg: compaction kept {} of {} patterns, {:.0} s",
        engine.patterns.len(),
        before,
        started.elapsed().as_secs_f64()
    );

    let mut out = BufWriter::new(File::create(format!("{work}/engine_patterns.txt")).unwrap());
    for pattern in &engine.patterns {
        let text: String = pattern.values.iter().map(|&v| if v { '1' } else { '0' }).collect();
        writeln!(out, "p {} {}", pattern.domain, text).unwrap();
    }
    // responses at every observation point, per pattern
    let mut unknown_bits = 0;
    for block in engine.patterns.chunks(64) {
        let batch: Vec<Vec<bool>> = block.iter().map(|pattern| pattern.values.clone()).collect();
        let good = simulate(&model, &pack(&batch), true);
        for bit in 0..block.len() {
            let text: String = model.observe_list.iter().map(|&(_, s)| good[s as usize].text(bit)).collect();
            unknown_bits += text.matches('X').count();
            writeln!(out, "r {}", text).unwrap();
        }
    }
    drop(out);
    println!("atpg: {unknown_bits} response bits unknown in the three-valued simulation");
    let mut out = BufWriter::new(File::create(format!("{work}/engine_faults.txt")).unwrap());
    let mut counts = [0usize; 5];
    for (f, fault) in model.faults.iter().enumerate() {
        let text = match engine.status[f] {
            Status::Detected(p) => {
                counts[0] += 1;
                format!("D {p}")
            }
            Status::Unsatisfiable => {
                counts[1] += 1;
                "U".to_string()
            }
            Status::Unobservable => {
                counts[2] += 1;
                "O".to_string()
            }
            Status::Open => {
                counts[3] += 1;
                "N".to_string()
            }
            Status::Unknown => {
                counts[4] += 1;
                "X".to_string()
            }
        };
        writeln!(out, "{} {}", fault.id, text).unwrap();
    }
    println!(
        "atpg: {} detected, {} unsatisfiable, {} unobservable, {} blocked by an unknown, {} open, {} patterns, {:.0} s",
        counts[0],
        counts[1],
        counts[2],
        counts[4],
        counts[3],
        engine.patterns.len(),
        started.elapsed().as_secs_f64()
    );
}
