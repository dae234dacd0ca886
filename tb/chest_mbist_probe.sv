// Memory test probe

`timescale 1ns / 1ps

module chest_mbist_probe #(
  parameter int MEMORIES = 13,
  parameter int GROUPS = 9
) (
  input logic                clk,
  input logic [MEMORIES-1:0] enable,
  input logic [MEMORIES-1:0] write,
  input logic [MEMORIES-1:0] read
);

  // Judge only the memory test run, since a planted fault changes the pins on purpose
  bit judging = 1'b0;

  initial begin
    string test;

    test = "";
    void'($value$plusargs("test=%s", test));
    judging = test == "mbist";
  end

  // Count each macro's accesses while the bench watches a run
  // The macro takes its pins at the clock edge, so they are read here before the edge's updates.
  longint  cycle = 0;
  longint  first_access [MEMORIES];
  longint  last_access [MEMORIES];
  realtime first_time [MEMORIES];
  int      enables [MEMORIES];
  int      writes [MEMORIES];
  int      reads [MEMORIES];

  always @(posedge clk) begin
    cycle++;
    if (judging && chest_tb.mbist_watch) begin
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (enable[memory] === 1'b1) begin
          if (enables[memory] == 0) begin
            first_access[memory] = cycle;
            first_time[memory] = $realtime;
          end
          last_access[memory] = cycle;
          enables[memory]++;
          if (write[memory] === 1'b1) writes[memory]++;
          else if (read[memory] === 1'b1) reads[memory]++;
        end
      end
    end
  end

  // Judge a run when the bench stops watching it
  always @(negedge chest_tb.mbist_watch) begin
    if (judging) check_run(chest_tb.mbist_watch_memories, chest_tb.mbist_watch_complete);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      enables[memory] = 0;
      writes[memory] = 0;
      reads[memory] = 0;
    end
  end

  task automatic check_run(input logic [MEMORIES-1:0] memories, input bit complete);
    logic [MEMORIES-1:0] members;
    longint              group_first [GROUPS];
    longint              group_last [GROUPS];
    bit                  group_run [GROUPS];
    int                  words;
    int                  deepest;

    // Check what a run cut by a core reset reached
    if (!complete) begin
      for (int memory = 0; memory < MEMORIES; memory++)
        if (!memories[memory] && enables[memory] != 0)
          chest_tb.fail($sformatf("probe: memory %0d accessed in a stopped run that does not test it", memory));
      chest_tb.note("probe: a stopped run accessed only the memories that it tests");
      return;
    end

    // Count each memory's accesses: 24 a word, 12 of them writes and 12 reads
    for (int memory = 0; memory < MEMORIES; memory++) begin
      words = chest_tb.memory_words(memory);
      if (!memories[memory] && enables[memory] != 0)
        chest_tb.fail($sformatf("probe: memory %0d enabled %0d times, not tested", memory, enables[memory]));
      if (memories[memory] && (enables[memory] != 24 * words || writes[memory] != 12 * words
                               || reads[memory] != 12 * words))
        chest_tb.fail($sformatf("probe: memory %0d of %0d words: %0d accesses, %0d writes, %0d reads",
                                memory, words, enables[memory], writes[memory], reads[memory]));
    end

    // Check that each group's deepest member runs unbroken and that the groups follow one another
    foreach (group_run[group]) group_run[group] = 1'b0;
    for (int group = 0; group < chest_tb.MBIST_GROUPS; group++) begin
      members = chest_tb.group_members(group) & memories;
      group_run[group] = members != 0;
      if (!group_run[group]) continue;
      deepest = -1;
      group_first[group] = 0;
      group_last[group] = 0;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (!members[memory] || enables[memory] == 0) continue;
        if (deepest < 0 || chest_tb.memory_words(memory) > chest_tb.memory_words(deepest)) deepest = memory;
        if (group_first[group] == 0 || first_access[memory] < group_first[group]) group_first[group] = first_access[memory];
        if (last_access[memory] > group_last[group]) group_last[group] = last_access[memory];
      end
      if (deepest < 0) continue;
      for (int memory = 0; memory < MEMORIES; memory++)
        if (members[memory] && enables[memory] != 0 && first_access[memory] != group_first[group])
          chest_tb.fail($sformatf("probe: memory %0d starts %0d cycles after its group %0d", memory,
                                  first_access[memory] - group_first[group], group));
      if (last_access[deepest] - first_access[deepest] + 1 != enables[deepest])
        chest_tb.fail($sformatf("probe: memory %0d, the deepest of group %0d, idles within its run", deepest, group));
      chest_tb.note($sformatf("probe: group %0d, memories %s: cycles %0d to %0d, %0d cycles, from %0d cycles after the START write",
                              group, chest_tb.memory_list(members), group_first[group], group_last[group],
                              group_last[group] - group_first[group] + 1,
                              longint'((first_time[deepest] - chest_tb.mbist_start_time) / chest_tb.period_ns + 0.5)));
    end
    for (int one = 0; one < chest_tb.MBIST_GROUPS; one++)
      for (int other = one + 1; other < chest_tb.MBIST_GROUPS; other++)
        if (group_run[one] && group_run[other] && group_first[other] <= group_last[one]
            && group_first[one] <= group_last[other])
          chest_tb.fail($sformatf("probe: groups %0d and %0d overlap", one, other));
  endtask

endmodule
