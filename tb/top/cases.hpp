// Scenario glue for the top-level testbench
#pragma once

#include "clipstore_model.hpp"

// Model state that the harness lends to the scenario glue
clipstore::MemoryImage& harness_image();
clipstore::ClipPlayers& harness_players();
clipstore::ProgramModel& harness_program();
void harness_rate(clipstore::Rate rate);

// Called by the harness for every line that the stream model builds. Returns false when the
// players must not see the line, because they follow the card's own raster for a while.
bool cases_line(int line);

// True while the content of a line is left out of the comparison
bool cases_masked(int line);

// True when the scenario has keyed a player out of a model line, as an underrun does
bool cases_keyed_out(int player, int line);

// Keyer set that the scenario has staged, which the next commit takes
clipstore::PixelSettings& cases_staged();
