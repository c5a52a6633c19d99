// Beat format and pipeline depths shared by the datapath units.
package fme_pkg;

  // BEAT
  parameter int UisPerBeat = 10;
  parameter int CodewordBeats = 272;

  // FLAG POSITIONS IN beat_flags
  parameter int FlagFramed = 0;
  parameter int FlagStart = 1;
  parameter int FlagEnd = 2;
  parameter int FlagFrameError = 3;

  // LATENCY
  // Two framer registers, the record buffer and four mask tester stages make
  // up the 316 cycles from rec_* to out_*.
  parameter int RecordDelay = 311;

endpackage
