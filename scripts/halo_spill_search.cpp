// Halo spill queue search
//
// Explores every state of the halo unit's store write ports that the four
// receivers can reach when each neighbor sends at most one flit every two
// cycles: every start in the row flit order, every gap between flits, every
// frame start that the halo ready flag allows and every choice of row reads.
// Prints the most flits that wait in each side's spill queue and fails when a
// queue would hold more than the depth given.
//
//   g++ -O2 -o halo_spill_search scripts/halo_spill_search.cpp
//   ./halo_spill_search 4
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <unordered_set>

namespace {

// Store words that a row flit completes, by its place in a plane's 42 flits
enum Need { NONE = 0, IN_PLANE = 1, OUT_PLANE = 2, BOTH = 3 };

const int FLITS = 42;
const int SIDES = 4;  // s, n, w, e, the grant order of the halo unit
int row_need[FLITS];

struct State {
  int position[2];    // next flit of the s and n sides in the plane order
  int count[SIDES];   // spill queue counts
  int sent[SIDES];    // a flit arrived in the cycle before
  int since_go;       // cycles since the last go, 16 for none in flight
  int reads;          // row sides read in the frame: bit 0 s, bit 1 n
  int empty_1;        // every queue empty one cycle before
  int empty_2;        // and two cycles before
};

uint64_t encode(const State& s) {
  uint64_t key = 0;
  key = key * FLITS + s.position[0];
  key = key * FLITS + s.position[1];
  for (int side = 0; side < SIDES; side++) {
    key = key * 8 + s.count[side];
    key = key * 2 + s.sent[side];
  }
  key = key * 17 + s.since_go;
  key = key * 4 + s.reads;
  key = key * 2 + s.empty_1;
  key = key * 2 + s.empty_2;
  return key;
}

State decode(uint64_t key) {
  State s;
  s.empty_2 = key % 2;
  key /= 2;
  s.empty_1 = key % 2;
  key /= 2;
  s.reads = key % 4;
  key /= 4;
  s.since_go = key % 17;
  key /= 17;
  for (int side = SIDES - 1; side >= 0; side--) {
    s.sent[side] = key % 2;
    key /= 2;
    s.count[side] = key % 8;
    key /= 8;
  }
  s.position[1] = key % FLITS;
  key /= FLITS;
  s.position[0] = key % FLITS;
  return s;
}

// Macro m0 takes the s side's next-plane and quad words, the n side's in-plane
// words and the w side; m1 the others
void needs(int side, int need, int& port_0, int& port_1) {
  int in_plane = need == IN_PLANE || need == BOTH;
  int out_plane = need == OUT_PLANE || need == BOTH;
  port_0 = side == 0 ? out_plane : side == 1 ? in_plane : side == 2;
  port_1 = side == 0 ? in_plane : side == 1 ? out_plane : side == 3;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    fprintf(stderr, "usage: %s DEPTH\n", argv[0]);
    return 2;
  }
  int depth = atoi(argv[1]);
  if (depth < 1 || depth > 6) {
    fprintf(stderr, "depth %d outside 1..6\n", depth);
    return 2;
  }

  // List a plane's row flits: relay low, eight groups of four cells and a quad, relay high
  int flit = 0;
  row_need[flit++] = NONE;
  for (int group = 0; group < 8; group++) {
    row_need[flit++] = group == 0 ? NONE : IN_PLANE;
    row_need[flit++] = NONE;
    row_need[flit++] = IN_PLANE;
    row_need[flit++] = BOTH;
    row_need[flit++] = group == 7 ? BOTH : OUT_PLANE;
  }
  row_need[flit++] = NONE;

  // Start idle with empty queues at every place in the flit order
  std::unordered_set<uint64_t> seen;
  std::deque<uint64_t> open;
  for (int s_position = 0; s_position < FLITS; s_position++) {
    for (int n_position = 0; n_position < FLITS; n_position++) {
      State start;
      memset(&start, 0, sizeof start);
      start.position[0] = s_position;
      start.position[1] = n_position;
      start.since_go = 16;
      start.empty_1 = 1;
      start.empty_2 = 1;
      uint64_t key = encode(start);
      if (seen.insert(key).second) {
        open.push_back(key);
      }
    }
  }

  int worst[SIDES] = {0, 0, 0, 0};
  bool overflow = false;
  while (!open.empty()) {
    State s = decode(open.front());
    open.pop_front();

    // Hold the ports for the row reads in frame cycles 2, 4 and 5 (own macro) and 8 and 9
    int cycle = s.since_go;
    bool own = cycle == 2 || cycle == 4 || cycle == 5;
    bool other = cycle == 8 || cycle == 9;
    bool s_reads = s.reads & 1;
    bool n_reads = s.reads & 2;
    bool busy_0 = (n_reads && own) || (s_reads && other);
    bool busy_1 = (s_reads && own) || (n_reads && other);

    for (int arrivals = 0; arrivals < 16; arrivals++) {
      bool allowed = true;
      for (int side = 0; side < SIDES; side++) {
        if ((arrivals >> side & 1) && s.sent[side]) {
          allowed = false;
        }
      }
      if (!allowed) {
        continue;
      }

      // Find each queue head's needs
      int head_valid[SIDES];
      int port_0[SIDES];
      int port_1[SIDES];
      for (int side = 0; side < SIDES; side++) {
        int arrives = arrivals >> side & 1;
        head_valid[side] = s.count[side] > 0 || arrives;
        int need = NONE;
        if (side < 2) {
          need = row_need[(s.position[side] - s.count[side] + FLITS) % FLITS];
        }
        if (head_valid[side]) {
          needs(side, need, port_0[side], port_1[side]);
        } else {
          port_0[side] = 0;
          port_1[side] = 0;
        }
      }

      // Grant the free ports, fullest queues first
      int grant[SIDES] = {0, 0, 0, 0};
      bool free_0 = !busy_0;
      bool free_1 = !busy_1;
      for (int level = depth; level >= 0; level--) {
        for (int side = 0; side < SIDES; side++) {
          if (!grant[side] && s.count[side] == level && (port_0[side] || port_1[side]) &&
              (!port_0[side] || free_0) && (!port_1[side] || free_1)) {
            grant[side] = 1;
            free_0 = free_0 && !port_0[side];
            free_1 = free_1 && !port_1[side];
          }
        }
      }

      // Move the queues
      State next = s;
      bool too_many = false;
      for (int side = 0; side < SIDES; side++) {
        int arrives = arrivals >> side & 1;
        int take = head_valid[side] && (!(port_0[side] || port_1[side]) || grant[side]);
        next.count[side] = s.count[side] + arrives - take;
        if (side < 2 && arrives) {
          next.position[side] = (s.position[side] + 1) % FLITS;
        }
        next.sent[side] = arrives;
        if (next.count[side] > worst[side]) {
          worst[side] = next.count[side];
        }
        if (next.count[side] > depth) {
          too_many = true;
        }
      }
      if (too_many) {
        overflow = true;
        continue;
      }
      next.empty_1 = (s.count[0] | s.count[1] | s.count[2] | s.count[3]) == 0;
      next.empty_2 = s.empty_1;

      // Go on without a frame start, or start one if the queues were empty two cycles before
      next.since_go = s.since_go >= 15 ? 16 : s.since_go + 1;
      next.reads = next.since_go == 16 ? 0 : s.reads;
      uint64_t key = encode(next);
      if (seen.insert(key).second) {
        open.push_back(key);
      }
      if (s.since_go == 16 && s.empty_2) {
        for (int reads = 0; reads < 4; reads++) {
          next.since_go = 1;
          next.reads = reads;
          key = encode(next);
          if (seen.insert(key).second) {
            open.push_back(key);
          }
        }
      }
    }
  }

  printf("halo spill search: %zu states, most flits waiting s %d, n %d, w %d, e %d\n", seen.size(),
         worst[0], worst[1], worst[2], worst[3]);
  if (overflow) {
    printf("halo spill search: FAIL, a queue of depth %d overflows\n", depth);
    return 1;
  }
  printf("halo spill search: PASS, no queue holds more than %d flits\n", depth);
  return 0;
}
